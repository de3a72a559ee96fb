// ============================================================================
// rules_tb.sv : service, final clip and reset entry runs
// ============================================================================

`timescale 1ns/1ps

module rules_tb;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [15:0] BAND_ENABLE = 16'h0008, FINAL_CLIP = 16'h0010, STATUS = 16'h001C,
                            BAND_CONFIG = 16'h0020, DROPS = 16'h0104, UNDERRUNS = 16'h0108,
                            PAYLOAD_ERRORS = 16'h010C, TABLE = 16'h2000;

    // Band registers repeat every 16 bytes.
    localparam logic [15:0] BAND_STRIDE = 16'h0010;

    // ========================================================================
    // Clocks
    // ========================================================================

    // Offset of rst_core_n from the clk_core edge before it
    localparam real RESET_NS = 0.3;

    real    core_period = 0.941176;
    logic   clk_core    = 1'b0;
    logic   hclk        = 1'b0;
    longint core_cycle  = 0;

    // The high phase is rounded to the picosecond, so 0.941176 ns runs as
    // 0.471 ns high and 0.470176 ns low.
    initial begin
        real high_ns;
        void'($value$plusargs("period_ns=%f", core_period));
        high_ns = $floor(core_period * 500.0 + 0.5) / 1000.0;
        forever begin
            #(core_period - high_ns);
            clk_core = 1'b1;
            core_cycle++;
            #(high_ns);
            clk_core = 1'b0;
        end
    end

    initial begin
        #(1.337);
        forever #(2.0) hclk = ~hclk;
    end

    // ========================================================================
    // Device under test and bench components
    // ========================================================================

    logic        rst_core_n = 1'b0, hresetn = 1'b0;
    logic        scan_clk = 1'b0, scan_en = 1'b0, test_mode = 1'b0;
    logic [7:0]  scan_in = 8'h00, scan_out;
    logic [7:0]  pl_data, dac_sample0, dac_sample1;
    logic [1:0]  pl_band, htrans;
    logic        pl_sos, pl_valid, pl_ready, dac_valid;
    logic [63:0] symbols_sent;
    logic [2:0]  dac_strobe = 3'd0, hsize;
    logic [4:0]  dac_level = 5'd0;
    logic        hsel, hwrite, hreadyout, hresp;
    logic [15:0] haddr;
    logic [31:0] hwdata, hrdata;

    marietta_dmx dut (
        .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite),
        .ahb_hsize (hsize), .ahb_hwdata (hwdata), .ahb_hrdata (hrdata), .ahb_hready (hreadyout),
        .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .*
    );

    ahb_master u_ahb (.*);

    symbol_source u_stream (.clk (clk_core), .*);

    // The service run counts pairs only, so the expected words stay unused.
    converter_monitor #(.DEPTH(1 << 18)) u_monitor (.clk (clk_core), .*);

    clip_monitor u_clip (.clk (clk_core), .*);

    // Converter inputs busy through power-up, steady after it
    bit converter_noise = 1'b0;

    always @(posedge clk_core) begin
        #(u_stream.u_source.DRIVE_NS);
        dac_strobe = converter_noise ? 3'($urandom) : 3'd0;
        dac_level  = converter_noise ? 5'($urandom) : 5'd9;
    end

    // ========================================================================
    // Verdict and watchdog
    // ========================================================================

    string test_name     = "";
    int    failures      = 0;
    string first_failure = "";
    real   watchdog_ns   = 200000.0;

    function automatic void check(input bit ok, input string what);
        if (ok)
            return;
        $display("check failed at %0.3f ns: %s", $realtime, what);
        if (failures++ == 0)
            first_failure = what;
    endfunction

    // The watchdog limit is counted from time 0, since a simulation holds
    // one run.
    initial begin
        do
            #(100.0);
        while ($realtime < watchdog_ns);
        $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
        $error("watchdog");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        $display("run %s, clk_core period %0.6f ns", test_name, core_period);
        case (test_name)
            "service":     run_service();
            "clip_change": run_clip_change();
            "reset_entry": run_reset_entry();
            default:       check(1'b0, $sformatf("unknown run '%s', +test takes service, clip_change or reset_entry",
                                                 test_name));
        endcase
        $display("%0d AHB transfers, longest data phase %0d wait states", u_ahb.transfers, u_ahb.longest_wait);
        if (failures > 0) begin
            $display("BENCH FAIL %s: %s", test_name, first_failure);
            $error("%0d checks failed", failures);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // ========================================================================
    // Resets and register access
    // ========================================================================

    longint release_cycle = 0;

    // Both resets from power-up, with the payload and converter inputs busy
    task automatic power_up();
        u_stream.u_source.random_inputs(1'b1);
        converter_noise = 1'b1;
        repeat (20) @(posedge hclk);
        fork
            begin
                repeat (3) @(posedge hclk);
                #(u_ahb.DRIVE_NS) hresetn = 1'b1;
            end
            begin
                repeat (12) @(posedge clk_core);
                #(RESET_NS) rst_core_n = 1'b1;
                @(posedge clk_core) release_cycle = core_cycle;
            end
        join
        u_stream.u_source.random_inputs(1'b0);
        converter_noise = 1'b0;
    endtask

    // rst_core_n falls offset_ns after a core edge and rises as long after
    // the edge cycles later.
    task automatic core_reset(input int cycles, input real offset_ns = RESET_NS);
        @(posedge clk_core);
        #(offset_ns) rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(offset_ns) rst_core_n = 1'b1;
        @(posedge clk_core) release_cycle = core_cycle;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        int response;
        u_ahb.write(address, value, response);
        check(response == 0, $sformatf("write of %h to %h ended %s", value, address, u_ahb.response_name(response)));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        int response;
        u_ahb.read(address, value, response);
        check(response == 0, $sformatf("read of %h ended %s", address, u_ahb.response_name(response)));
    endtask

    task automatic expect_zero(input logic [15:0] address, input string what);
        logic [31:0] value;
        read_register(address, value);
        check(value[15:0] == 16'h0, $sformatf("%s reads %0d, expected 0", what, value[15:0]));
    endtask

    // STATUS[1:0] clear: the core is out of reset and no copy is pending.
    task automatic wait_configured();
        logic [31:0] status;
        int reads;
        for (reads = 1; reads <= 400; reads++) begin
            read_register(STATUS, status);
            if (status[1:0] == 2'b00)
                return;
        end
        check(1'b0, $sformatf("STATUS still %h after 400 reads", status));
    endtask

    // The stream starts in core phase 0 to 3 of a div4 cycle, counted from
    // the last core release.
    task automatic start_stream(input int phase = 0);
        do
            @(posedge clk_core);
        while ((core_cycle - release_cycle) % 4 != phase);
        u_stream.u_source.start();
    endtask

    // ========================================================================
    // Table and source order
    // ========================================================================

    // Every subcarrier of the first points[b] entries of band b at 8 bits,
    // gains from 60 to 255
    task automatic write_full_load(input int points [4]);
        for (int band = 0; band < 4; band++)
            for (int k = 0; k < points[band]; k++)
                write_register(TABLE + 16'(4 * (512 * band + k)), 32'h800 | 32'(60 + (131 * band + 37 * k) % 196));
    endtask

    // Band with the least playing time sent, the higher band on a tie
    function automatic int least_sent(input int sent [4]);
        int band;
        band = 3;
        for (int other = 2; other >= 0; other--)
            band = (sent[other] < sent[band]) ? other : band;
        return band;
    endfunction

    // Symbols in playing order, so the bands start 3, 2, 1, 0, until every
    // band has cycles div4 cycles to play
    function automatic void playing_order(input int points [4], input int cp, input int cycles, output int order [$]);
        int sent [4] = '{0, 0, 0, 0};
        order = {};
        while (sent[least_sent(sent)] < cycles) begin
            order.push_back(least_sent(sent));
            sent[order[$]] += points[order[$]] + cp;
        end
    endfunction

    // ========================================================================
    // Service: four bands at full load, source in playing order
    // ========================================================================

    // Four bands of 64 points at CP 8, then 64, 64, 512 and 64 points at
    // CP 16, the mix that needs the longest lead. A source that lowers
    // pl_valid while pl_ready is low then plays four bands of 64, 128 and
    // 256 points at CP 8, and the mix again.
    task automatic run_service();
        watchdog_ns = 2500000.0;
        power_up();
        service_case("service_64", '{0, 0, 0, 0}, 8, 6000);
        next_service_case();
        service_case("service_mixed", '{0, 0, 3, 0}, 16, 40000);

        // A packer that cuts words short under backpressure runs a band dry
        // in some start phases only, so the stream starts in each of the four.
        u_stream.lower_on_stall = 1'b1;
        for (int size = 0; size < 3; size++) begin
            for (int phase = 0; phase < 4; phase++) begin
                next_service_case();
                service_case($sformatf("lowered_%0d_phase%0d", 64 << size, phase), '{size, size, size, size}, 8,
                             size == 0 ? 6000 : 25000, phase);
            end
        end
        next_service_case();
        service_case("lowered_mixed", '{0, 0, 3, 0}, 16, 40000);
    endtask

    // The bands stay off until the new table is written, so that no band
    // plays the rest of the last stream and then runs dry meanwhile.
    task automatic next_service_case();
        u_monitor.disarm();
        u_stream.u_source.abandon(0);
        write_register(BAND_ENABLE, 32'h0);
        wait_configured();
        core_reset(8);
    endtask

    // The source holds symbols for 2,000 div4 cycles past the window, so
    // every band still plays when the counters are read.
    task automatic service_case(input string name, input int sizes [4], input int cp, input int cycles,
                                input int phase = 0);
        int          points [4];
        int          order [$];
        realtime     deadline;
        int          held_before;
        logic [31:0] value;
        foreach (sizes[band])
            points[band] = 64 << sizes[band];
        wait_configured();
        write_full_load(points);
        foreach (sizes[band])
            write_register(BAND_CONFIG + BAND_STRIDE * 16'(band), 32'((cp << 8) | sizes[band]));
        write_register(BAND_ENABLE, 32'hF);
        wait_configured();

        playing_order(points, cp, cycles + 2000, order);
        u_stream.fill(order, points);
        u_monitor.arm(0, 4 * cycles);
        u_monitor.expected_length = 4 * cycles;
        held_before = u_stream.u_source.held_cycles;
        start_stream(phase);
        deadline = $realtime + 4.0 * real'(cycles + 2000) * core_period;
        while (!u_monitor.done() && $realtime < deadline)
            @(posedge clk_core);

        $display("%s: %0d pairs, %0d symbols taken (bands 0 to 3: %0d %0d %0d %0d), dac_valid high in %0d of %0d core cycles, pl_ready low with a byte waiting in %0d cycles",
                 name, u_monitor.index, u_stream.u_source.symbols_taken(), u_stream.u_source.band_sent[0],
                 u_stream.u_source.band_sent[1], u_stream.u_source.band_sent[2], u_stream.u_source.band_sent[3],
                 u_monitor.window_valid, 4 * cycles, u_stream.u_source.held_cycles - held_before);
        check(u_monitor.done(), $sformatf("%s: %0d of %0d pairs seen", name, u_monitor.index, 4 * cycles));
        check(u_monitor.gaps == 0 && u_monitor.window_valid == 4 * cycles,
              $sformatf("%s: dac_valid low in %0d of %0d core cycles", name, 4 * cycles - u_monitor.window_valid,
                        4 * cycles));
        for (int band = 0; band < 4; band++) begin
            read_register(UNDERRUNS + BAND_STRIDE * 16'(band), value);
            $display("UNDERRUNS %s band %0d: %0d", name, band, value[15:0]);
            check(value[15:0] == 16'd0,
                  $sformatf("%s: UNDERRUNS of band %0d is %0d after %0d div4 cycles", name, band, value[15:0], cycles));
            expect_zero(DROPS + BAND_STRIDE * 16'(band), $sformatf("%s: DROPS of band %0d", name, band));
            expect_zero(PAYLOAD_ERRORS + BAND_STRIDE * 16'(band), $sformatf("%s: PAYLOAD_ERRORS of band %0d", name, band));
        end
    endtask

    // ========================================================================
    // Final clip changed while a band plays
    // ========================================================================

    // Three symbols of 512 points with a prefix of 127, four pairs a band
    // sample, and a limit change every 700 pairs
    localparam int CLIP_PAIRS   = 4 * 3 * 639;
    localparam int CLIP_SPACING = 700;

    int clip_limits [10] = '{150, 8191, 150, 82, 236, 128, 320, 1000, 8191, 150};

    // The stream is played once at limit 8191 and recorded, then again after
    // a core reset with the limit changed while the band plays.
    task automatic run_clip_change();
        int order [$];
        int previous;
        watchdog_ns = 150000.0;
        power_up();
        wait_configured();
        write_full_load('{512, 0, 0, 0});
        write_register(BAND_CONFIG, 32'h7F03);
        write_register(BAND_ENABLE, 32'h1);
        wait_configured();
        order = {0, 0, 0, 0, 0};
        u_stream.fill(order, '{512, 64, 64, 64});

        u_clip.record(CLIP_PAIRS);
        start_stream();
        wait_pairs("clip_reference", 20000.0);
        check(u_clip.gaps == 0, $sformatf("clip_reference: dac_valid low in %0d cycles", u_clip.gaps));
        $display("clip_reference: %0d of %0d pairs changed by limit 1000, %0d by limit 150", u_clip.changed_by(1000),
                 CLIP_PAIRS, u_clip.changed_by(150));
        check(u_clip.changed_by(1000) > 0, "clip_reference: no pair that limit 1000 changes");
        u_clip.stop();
        core_reset(8);
        u_stream.u_source.abandon(0);
        wait_configured();

        u_clip.check(8191);
        start_stream();
        previous = 8191;
        foreach (clip_limits[c]) begin
            while (u_clip.index < CLIP_SPACING * (c + 1) && !u_clip.done())
                @(posedge clk_core);
            u_clip.open_change(clip_limits[c]);
            write_register(FINAL_CLIP, 32'(clip_limits[c]));
            wait_configured();
            u_clip.close_change();
            $display("FINAL_CLIP %0d to %0d: written from pair %0d, copied by pair %0d, %s", previous, clip_limits[c],
                     u_clip.open_index, u_clip.index,
                     u_clip.switch_index < 0 ? "no pair told the limits apart before" :
                     $sformatf("first pair of the new limit %0d", u_clip.switch_index));
            previous = clip_limits[c];
        end
        wait_pairs("clip_change", 20000.0);
        $display("clip_change: %0d pairs compared, %0d outside the rule", u_clip.compared, u_clip.faults);
        check(u_clip.faults == 0,
              $sformatf("clip_change: %0d of %0d pairs outside the clip rule, first %s", u_clip.faults,
                        u_clip.compared, u_clip.first_fault));
        check(u_clip.gaps == 0, $sformatf("clip_change: dac_valid low in %0d cycles", u_clip.gaps));
    endtask

    task automatic wait_pairs(input string name, input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (!u_clip.done() && $realtime < deadline)
            @(posedge clk_core);
        check(u_clip.done(), $sformatf("%s: %0d of %0d pairs seen after %0.0f ns", name, u_clip.index, u_clip.pairs,
                                       limit_ns));
    endtask

    // ========================================================================
    // pl_ready at the entry of a core reset
    // ========================================================================

    // rst_core_n falls between core edges A and A + 1. The synchronizer
    // output asserts at A + 1 and the domain resets at A + 2, so the last
    // byte is taken at A + 2, pl_ready is low from A + 2 and dac_valid from
    // A + 3. The fall is moved across the core period.
    localparam int ENTRY_OFFSETS = 12;

    task automatic run_reset_entry();
        int order [$];
        watchdog_ns = 200000.0;
        power_up();
        wait_configured();
        write_full_load('{64, 64, 64, 64});
        for (int band = 0; band < 4; band++)
            write_register(BAND_CONFIG + BAND_STRIDE * 16'(band), 32'h1000);
        write_register(BAND_ENABLE, 32'hF);
        wait_configured();
        playing_order('{64, 64, 64, 64}, 16, 8000, order);
        u_stream.fill(order, '{64, 64, 64, 64});
        for (int offset = 0; offset < ENTRY_OFFSETS; offset++) begin
            start_stream();
            wait_streaming(64, 20000);
            entry_reset(core_period * (real'(offset) + 0.5) / real'(ENTRY_OFFSETS));
            u_stream.u_source.abandon(0);
            wait_configured();
        end
    endtask

    // dac_valid, pl_ready and pl_valid high together for cycles core cycles,
    // within limit core cycles
    task automatic wait_streaming(input int cycles, input int limit);
        int together;
        together = 0;
        for (int cycle = 0; cycle < limit && together < cycles; cycle++) begin
            @(negedge clk_core);
            together = (dac_valid && pl_ready && pl_valid) ? together + 1 : 0;
        end
        check(together >= cycles, $sformatf("dac_valid, pl_ready and pl_valid not high together for %0d cycles", cycles));
    endtask

    // Ports and the source position seen at the falling edge after each of
    // core edges A + 1 to A + 5
    task automatic entry_reset(input real offset_ns);
        bit    ready   [1:5];
        bit    valid   [1:5];
        bit    offered [1:5];
        int    taken   [1:5];
        string what;
        fork
            core_reset(16, offset_ns);
            begin
                wait (!rst_core_n);
                for (int k = 1; k <= 5; k++) begin
                    @(posedge clk_core);
                    @(negedge clk_core);
                    ready[k]   = pl_ready;
                    valid[k]   = dac_valid;
                    offered[k] = pl_valid;
                    taken[k]   = u_stream.u_source.position;
                end
            end
        join

        what = $sformatf("rst_core_n %0.3f ns after core edge A", offset_ns);
        $display("%s: pl_ready after A + 1 to A + 4 %b %b %b %b, dac_valid %b %b %b %b, bytes taken at A + 2 to A + 4 %0d %0d %0d",
                 what, ready[1], ready[2], ready[3], ready[4], valid[1], valid[2], valid[3], valid[4],
                 taken[2] - taken[1], taken[3] - taken[2], taken[4] - taken[3]);
        check(ready[1] && valid[1] && offered[1] && offered[2],
              $sformatf("%s: pl_ready %b, dac_valid %b and pl_valid %b after A + 1, expected high", what, ready[1],
                        valid[1], offered[1]));
        check(!ready[2], $sformatf("%s: pl_ready high after A + 2, where the synchronizer output has asserted", what));
        check(valid[2], $sformatf("%s: dac_valid low after A + 2, expected low from A + 3", what));
        check(taken[2] - taken[1] == 1, $sformatf("%s: %0d bytes taken at A + 2, expected 1", what, taken[2] - taken[1]));
        for (int k = 3; k <= 5; k++) begin
            check(!ready[k] && !valid[k], $sformatf("%s: pl_ready %b and dac_valid %b after A + %0d", what, ready[k],
                                                    valid[k], k));
            check(taken[k] == taken[k - 1], $sformatf("%s: a byte taken at A + %0d, in the core reset", what, k));
        end
    endtask

endmodule
