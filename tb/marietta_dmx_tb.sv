// ============================================================================
// marietta_dmx_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module marietta_dmx_tb;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [15:0] ID             = 16'h0000;
    localparam logic [15:0] CTRL           = 16'h0004;
    localparam logic [15:0] BAND_ENABLE    = 16'h0008;
    localparam logic [15:0] FRAME_LENGTH   = 16'h000C;
    localparam logic [15:0] FINAL_CLIP     = 16'h0010;
    localparam logic [15:0] THRESHOLD_STEP = 16'h0014;
    localparam logic [15:0] THRESHOLD_MIN  = 16'h0018;
    localparam logic [15:0] STATUS         = 16'h001C;
    localparam logic [15:0] BAND_CONFIG    = 16'h0020;
    localparam logic [15:0] BAND_THRESHOLD = 16'h0024;
    localparam logic [15:0] BAND_MARGIN    = 16'h0028;
    localparam logic [15:0] THRESHOLD_NOW  = 16'h0100;
    localparam logic [15:0] DROPS          = 16'h0104;
    localparam logic [15:0] UNDERRUNS      = 16'h0108;
    localparam logic [15:0] PAYLOAD_ERRORS = 16'h010C;
    localparam logic [15:0] FRAME_COUNT    = 16'h0140;
    localparam logic [15:0] CONVERTER      = 16'h0144;
    localparam logic [15:0] TABLE          = 16'h2000;

    localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

    localparam int OKAY  = 0;
    localparam int ERROR = 1;

    // Minimum reset lengths
    localparam int CORE_RESET_CYCLES = 4;
    localparam int CORE_RESET_HCLK   = 3;
    localparam int AHB_RESET_CYCLES  = 1;

    // Core cycles from the div4 edge of band sample 0 to the first pair
    localparam int FIRST_PAIR_CYCLES = 30;

    localparam int DONT_CARE = -1;
    localparam int NONZERO   = -2;

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_period = 0.941176;
    real hclk_period = 4.0;

    logic clk_core = 1'b0;
    logic hclk     = 1'b0;

    initial begin
        real high;
        real low;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.941176;
        high = $floor(core_period * 500.0 + 0.5) / 1000.0;
        low  = core_period - high;
        forever begin
            #(low)  clk_core = 1'b1;
            #(high) clk_core = 1'b0;
        end
    end

    // The odd start keeps hclk edges away from core edges at first, and the
    // 4.0 ns period then drifts through every phase.
    initial begin
        #(1.337);
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    longint core_cycle = 0;
    longint hclk_cycle = 0;

    always @(posedge clk_core)
        core_cycle++;

    always @(posedge hclk)
        hclk_cycle++;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        rst_core_n = 1'b0;
    logic        hresetn    = 1'b0;
    logic        scan_clk   = 1'b0;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = 8'h00;
    logic [7:0]  scan_out;

    logic [7:0]  pl_data;
    logic [1:0]  pl_band;
    logic        pl_sos;
    logic        pl_valid;
    logic        pl_ready;
    logic [63:0] symbols_sent;

    logic [7:0]  dac_sample0;
    logic [7:0]  dac_sample1;
    logic        dac_valid;
    logic [2:0]  dac_strobe = 3'd0;
    logic [4:0]  dac_level  = 5'd0;

    logic        ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    marietta_dmx dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .pl_data       (pl_data),
        .pl_band       (pl_band),
        .pl_sos        (pl_sos),
        .pl_valid      (pl_valid),
        .pl_ready      (pl_ready),
        .dac_sample0   (dac_sample0),
        .dac_sample1   (dac_sample1),
        .dac_valid     (dac_valid),
        .dac_strobe    (dac_strobe),
        .dac_level     (dac_level),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // ========================================================================
    // Bench components
    // ========================================================================

    ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    payload_source u_source (
        .clk          (clk_core),
        .pl_ready     (pl_ready),
        .pl_data      (pl_data),
        .pl_band      (pl_band),
        .pl_sos       (pl_sos),
        .pl_valid     (pl_valid),
        .symbols_sent (symbols_sent)
    );

    converter_monitor u_monitor (
        .clk         (clk_core),
        .dac_valid   (dac_valid),
        .dac_sample0 (dac_sample0),
        .dac_sample1 (dac_sample1)
    );

    band_tracker u_tracker (
        .clk          (clk_core),
        .dac_valid    (dac_valid),
        .dac_sample0  (dac_sample0),
        .dac_sample1  (dac_sample1),
        .symbols_sent (symbols_sent)
    );

    // ========================================================================
    // Verdict
    // ========================================================================

    int    failures      = 0;
    string first_failure = "";
    string test_name     = "";

    int    reset_port_faults = 0;
    string reset_port_first  = "";

    function automatic void check(input bit ok, input string what);
        if (!ok) begin
            failures++;
            $display("check failed at %0.3f ns: %s", $realtime, what);
            if (failures == 1)
                first_failure = what;
        end
    endfunction

    task automatic finish_run();
        check(u_monitor.quiet_faults == 0,
              $sformatf("dac_valid high in %0d cycles of a core reset, first at %0.3f ns",
                        u_monitor.quiet_faults, u_monitor.quiet_time));
        check(reset_port_faults == 0,
              $sformatf("%0d port faults while a reset was acting, first: %s",
                        reset_port_faults, reset_port_first));
        check(u_ahb.protocol_count == 0, "ERROR response without its first cycle");
        $display("%0d AHB transfers, longest data phase %0d wait states", u_ahb.transfers, u_ahb.longest_wait);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %s", test_name, first_failure);
            $error("%0d checks failed", failures);
        end
        $finish;
    endtask

    // Each run sets its own limit, counted from the start of the run.
    real     watchdog_ns    = 200000.0;
    realtime watchdog_start = 0;

    initial begin
        #(1ns);
        while ($realtime < watchdog_start + watchdog_ns * 1ns)
            #(100ns);
        $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
        $error("watchdog");
        $finish;
    end

    // ========================================================================
    // Port rules while a reset acts
    // ========================================================================

    // A reset is judged only once it has acted, because the design may start
    // from any state.
    bit    core_reset_acting = 1'b0;
    bit    ahb_reset_acting  = 1'b0;

    always @(negedge clk_core) begin
        u_monitor.quiet_expected = core_reset_acting;
        if (core_reset_acting && pl_ready) begin
            if (reset_port_faults == 0)
                reset_port_first = $sformatf("pl_ready high at %0.3f ns", $realtime);
            reset_port_faults++;
        end
    end

    always @(posedge hclk)
        ahb_reset_acting <= !hresetn;

    always @(negedge hclk) begin
        if (ahb_reset_acting && (!ahb_hreadyout || ahb_hresp)) begin
            if (reset_port_faults == 0)
                reset_port_first = $sformatf("HREADYOUT low or HRESP high in hresetn at %0.3f ns", $realtime);
            reset_port_faults++;
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    longint core_release_cycle = 0;
    longint ahb_release_cycle  = 0;
    realtime ahb_release_time  = 0;
    bit     converter_noise    = 1'b0;

    // Asserted at an offset after a core edge and held for whole core cycles.
    task automatic core_reset(input int cycles, input real offset_ns = 0.3);
        @(posedge clk_core);
        #(offset_ns);
        rst_core_n = 1'b0;
        fork
            begin
                repeat (3) @(posedge clk_core);
                if (!rst_core_n)
                    core_reset_acting = 1'b1;
            end
        join_none
        repeat (cycles) @(posedge clk_core);
        #(offset_ns);
        core_release();
    endtask

    // The ports stay quiet for the three synchronizer flops and the eight
    // cycles of the domain resets, so the check runs on for ten cycles.
    task automatic core_release();
        rst_core_n = 1'b1;
        @(posedge clk_core);
        core_release_cycle = core_cycle;
        fork
            begin
                repeat (10) @(posedge clk_core);
                if (rst_core_n)
                    core_reset_acting = 1'b0;
            end
        join_none
    endtask

    // Changed just after an hclk edge, so hresetn is low for exactly that
    // many edges and released as AHB-Lite releases it.
    task automatic ahb_reset(input int cycles);
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        hresetn = 1'b1;
        ahb_release_cycle = hclk_cycle;
        ahb_release_time  = $realtime;
    endtask

    // Both resets from power-up, with the payload and converter inputs busy.
    task automatic power_up();
        u_source.random_inputs(1'b1);
        converter_noise = 1'b1;
        repeat (3) @(posedge clk_core);
        core_reset_acting = 1'b1;
        repeat (20) @(posedge hclk);
        fork
            ahb_reset(2);
            begin
                repeat (12) @(posedge clk_core);
                #(0.3);
                core_release();
            end
        join
        u_source.random_inputs(1'b0);
        converter_noise = 1'b0;
        dac_strobe = 3'd0;
        dac_level  = 5'd9;
    endtask

    // ========================================================================
    // Converter inputs
    // ========================================================================

    // A level per core phase, with the watermark clear held, makes the
    // snapshot show which phase it was taken in.
    bit         phase_levels = 1'b0;
    logic [4:0] phase_level [4] = '{5'd21, 5'd6, 5'd27, 5'd13};

    always @(posedge clk_core) begin
        #(u_source.DRIVE_NS);
        if (converter_noise) begin
            dac_strobe = 3'($urandom);
            dac_level  = 5'($urandom);
        end else if (phase_levels) begin
            dac_strobe = 3'b010;
            dac_level  = phase_level[core_phase()];
        end
    end

    // Core phase of the cycle that follows the last core edge, counted from
    // the start of the stream as the strobes are
    function automatic int core_phase();
        return int'((u_monitor.edges - u_monitor.start_edge + FIRST_PAIR_CYCLES) % 4);
    endfunction

    // ========================================================================
    // Register access
    // ========================================================================

    localparam int CORE_WAIT_LIMIT  = 32;
    localparam int EARLY_WAIT_LIMIT = 48;
    localparam int EARLY_CYCLES     = 16;
    localparam int WRITE_WAIT_LIMIT = 8;

    // Wait states allowed for a core-side access starting now
    function automatic int core_wait_limit();
        return (hclk_cycle - ahb_release_cycle < EARLY_CYCLES) ? EARLY_WAIT_LIMIT : CORE_WAIT_LIMIT;
    endfunction

    task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                  input int expected = OKAY);
        int response;
        int limit;
        limit = core_wait_limit();
        u_ahb.write(address, value, response);
        check(response == expected,
              $sformatf("write of %h to %h ended %s, expected %s", value, address,
                        u_ahb.response_name(response), u_ahb.response_name(expected)));
        if (address < THRESHOLD_NOW)
            check(u_ahb.last_waits <= WRITE_WAIT_LIMIT,
                  $sformatf("register write to %h took %0d wait states", address, u_ahb.last_waits));
        else if (response == OKAY)
            check(u_ahb.last_waits <= limit,
                  $sformatf("core-side write to %h took %0d wait states", address, u_ahb.last_waits));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                                 input int expected = OKAY);
        int response;
        int limit;
        limit = core_wait_limit();
        u_ahb.read(address, value, response);
        check(response == expected,
              $sformatf("read of %h ended %s, expected %s", address,
                        u_ahb.response_name(response), u_ahb.response_name(expected)));
        if (address < THRESHOLD_NOW && response == OKAY)
            check(u_ahb.last_waits == 1,
                  $sformatf("register read of %h took %0d wait states", address, u_ahb.last_waits));
        else if (response == OKAY)
            check(u_ahb.last_waits <= limit,
                  $sformatf("core-side read of %h took %0d wait states", address, u_ahb.last_waits));
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] seen;
        read_register(address, seen);
        check((seen & mask) == (value & mask),
              $sformatf("register %h reads %h, expected %h", address, seen & mask, value & mask));
    endtask

    // Waits until the core is out of reset and no copy is pending.
    task automatic wait_configured();
        logic [31:0] status;
        int polls;
        polls  = 0;
        status = 32'h3;
        while (status[1:0] != 2'b00 && polls < 400) begin
            read_register(STATUS, status);
            polls++;
        end
        check(status[1:0] == 2'b00, $sformatf("STATUS still %h after %0d reads", status, polls));
    endtask

    // Reset values of the hclk registers
    task automatic expect_reset_registers();
        expect_register(ID, ID_VALUE);
        expect_register(CTRL, 32'h0);
        expect_register(BAND_ENABLE, 32'h0);
        expect_register(FRAME_LENGTH, 32'd1024);
        expect_register(FINAL_CLIP, 32'd8191);
        expect_register(THRESHOLD_STEP, 32'd16);
        expect_register(THRESHOLD_MIN, 32'd256);
        for (int band = 0; band < 4; band++) begin
            expect_register(BAND_CONFIG + 16'(16 * band), 32'h3);
            expect_register(BAND_THRESHOLD + 16'(16 * band), 32'h7FFF);
            expect_register(BAND_MARGIN + 16'(16 * band), 32'h0);
        end
    endtask

    // Core-side values after a core reset, once the core is out of it.
    task automatic expect_core_reset_values();
        for (int band = 0; band < 4; band++) begin
            expect_register(DROPS + 16'(16 * band), 32'h0);
            expect_register(UNDERRUNS + 16'(16 * band), 32'h0);
            expect_register(PAYLOAD_ERRORS + 16'(16 * band), 32'h0);
        end
        expect_register(FRAME_COUNT, 32'h0);

        // The watermarks start at 31 and 0 and have seen only the steady level.
        expect_register(CONVERTER, {19'h0, dac_level, 3'h0, dac_level});
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // Case files in tests/cases/, written by model/generate_cases.py:
    //   NAME.regs       {address[15:0], data[31:0]} register writes
    //   NAME.payload    {sos, band[1:0], byte[7:0]} per payload byte
    //   NAME.expect     {dac_sample0, dac_sample1} from the first dac_valid on
    //   NAME.info       counts and expected status, one word per line
    //   NAME.events     {position, band sample, first write, last write}
    //   NAME.strobes    {band sample, core phase, strobe code, level}
    //   NAME.history    {band, threshold} after every frame
    localparam int INFO_REGS        = 0;
    localparam int INFO_PAYLOAD     = 1;
    localparam int INFO_EXPECT      = 2;
    localparam int INFO_WINDOW_FROM = 3;
    localparam int INFO_WINDOW      = 4;
    localparam int INFO_UNDERRUNS   = 5;
    localparam int INFO_DROPS       = 9;
    localparam int INFO_SHORT       = 13;
    localparam int INFO_LONG        = 17;
    localparam int INFO_THRESHOLD   = 21;
    localparam int INFO_STROBES     = 25;
    localparam int INFO_CONVERTER   = 26;
    localparam int INFO_EXTRA       = 27;
    localparam int INFO_EVENTS      = 28;
    localparam int INFO_CONFIG      = 29;
    localparam int INFO_HISTORY     = 30;
    localparam int INFO_SMALLEST    = 31;
    localparam int INFO_BAND_SAMPLES = 32;
    localparam int INFO_BAND_SYMBOLS = 36;
    localparam int INFO_WORDS       = 64;

    logic [47:0] case_regs    [0:4095];
    logic [31:0] case_info    [0:INFO_WORDS-1];
    logic [95:0] case_events  [0:63];
    logic [47:0] case_strobes [0:63];
    logic [19:0] case_history [0:4095];
    string       case_name = "";

    // Entry 0, which no write cut by a reset may hit
    logic [31:0] first_entry = '0;

    task automatic load_case(input string name);
        string prefix;
        prefix    = {"tests/cases/", name};
        case_name = name;
        for (int i = 0; i < INFO_WORDS; i++)
            case_info[i] = 32'hFFFF_FFFF;
        $readmemh({prefix, ".info"}, case_info);
        check(case_info[INFO_REGS] != 32'hFFFF_FFFF, $sformatf("case %s has no info", name));
        for (int i = 0; i < 4096; i++) begin
            case_regs[i]    = '0;
            case_history[i] = '0;
        end
        for (int i = 0; i < 64; i++) begin
            case_events[i]  = '0;
            case_strobes[i] = '0;
        end
        $readmemh({prefix, ".regs"}, case_regs);
        $readmemh({prefix, ".events"}, case_events);
        $readmemh({prefix, ".strobes"}, case_strobes);
        $readmemh({prefix, ".history"}, case_history);
        u_source.load({prefix, ".payload"}, info(INFO_PAYLOAD));
        u_monitor.load({prefix, ".expect"}, info(INFO_EXPECT));
    endtask

    function automatic int info(input int index);
        return int'(case_info[index]);
    endfunction

    // Register writes of the case, entries first to last - 1.
    task automatic configure(input int first, input int last);
        for (int i = first; i < last; i++)
            write_register(case_regs[i][47:32], case_regs[i][31:0]);
    endtask

    // The stream starts in a fixed core phase after the last core release.
    task automatic start_stream();
        @(posedge clk_core);
        while ((core_cycle - core_release_cycle) % 4 != 0)
            @(posedge clk_core);
        u_source.start();
    endtask

    task automatic wait_band_index(input int target, input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (u_monitor.band_index() < target && $realtime < deadline)
            @(posedge clk_core);
        check(u_monitor.band_index() >= target,
              $sformatf("band sample %0d of %s not reached", target, case_name));
    endtask

    task automatic wait_source_at(input int position, input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while ((u_source.position < position || u_source.pl_valid) && $realtime < deadline)
            @(posedge clk_core);
        check(u_source.position == position && !u_source.pl_valid,
              $sformatf("payload of %s held at byte %0d, expected to reach %0d", case_name,
                        u_source.position, position));
    endtask

    // Events pause the source at a symbol boundary, optionally wait for a
    // band sample at the ports, and make register writes.
    task automatic run_events(input real limit_ns);
        int count;
        count = info(INFO_EVENTS);
        for (int e = 0; e < count; e++) begin
            wait_source_at(int'(case_events[e][95:64]), limit_ns);
            if (case_events[e][63:32] != 0)
                wait_band_index(int'(case_events[e][63:32]), limit_ns);
            if (case_events[e][15:0] > case_events[e][31:16]) begin
                configure(int'(case_events[e][31:16]), int'(case_events[e][15:0]));
                wait_configured();
            end
            u_source.stop_at = (e + 1 < count) ? int'(case_events[e + 1][95:64]) : u_source.length;
        end
    endtask

    task automatic wait_output(input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (!u_monitor.done() && $realtime < deadline)
            @(posedge clk_core);
        check(u_monitor.done(),
              $sformatf("%0d of %0d pairs of %s seen after %0.0f ns", u_monitor.index,
                        u_monitor.expected_length, case_name, limit_ns));
    endtask

    task automatic check_output(input string what);
        check(u_monitor.mismatches == 0,
              $sformatf("%s: %0d mismatches in %0d pairs, first at pair %0d (%0.3f ns): dac_sample0 %h dac_sample1 %h, expected %h %h",
                        what, u_monitor.mismatches, u_monitor.compared, u_monitor.first_index,
                        u_monitor.first_time, u_monitor.first_observed[15:8], u_monitor.first_observed[7:0],
                        u_monitor.first_expected[15:8], u_monitor.first_expected[7:0]));
        check(u_monitor.gaps == 0,
              $sformatf("%s: dac_valid low in %0d cycles of the stream", what, u_monitor.gaps));
        check(u_monitor.split_faults == 0,
              $sformatf("%s: dac_valid stayed high for %0d cycles after the first stream", what,
                        u_monitor.split_faults));
    endtask

    // Band counters against the case's expected values.
    task automatic check_counters(input bit underruns);
        logic [31:0] value;
        for (int band = 0; band < 4; band++) begin
            if (underruns && info(INFO_UNDERRUNS + band) != DONT_CARE) begin
                read_register(UNDERRUNS + 16'(16 * band), value);
                if (info(INFO_UNDERRUNS + band) == NONZERO)
                    check(value[15:0] != 16'd0, $sformatf("UNDERRUNS of band %0d is 0", band));
                else
                    check(value[15:0] == 16'(info(INFO_UNDERRUNS + band)),
                          $sformatf("UNDERRUNS of band %0d is %0d, expected %0d", band, value[15:0],
                                    info(INFO_UNDERRUNS + band)));
            end
            if (info(INFO_DROPS + band) != DONT_CARE) begin
                read_register(DROPS + 16'(16 * band), value);
                check(value[15:0] == 16'(info(INFO_DROPS + band)),
                      $sformatf("DROPS of band %0d is %0d, expected %0d", band, value[15:0],
                                info(INFO_DROPS + band)));
            end
            if (info(INFO_SHORT + band) != DONT_CARE) begin
                read_register(PAYLOAD_ERRORS + 16'(16 * band), value);
                check(value[7:0] == 8'(info(INFO_SHORT + band)) && value[15:8] == 8'(info(INFO_LONG + band)),
                      $sformatf("PAYLOAD_ERRORS of band %0d is %0d short, %0d long, expected %0d, %0d",
                                band, value[7:0], value[15:8], info(INFO_SHORT + band), info(INFO_LONG + band)));
            end
        end
    endtask

    // One case from its configuration to its last expected pair.
    task automatic play_case(input string name, input real limit_ns, input bit with_table = 1'b1);
        wait_configured();
        load_case(name);
        configure(with_table ? 0 : info(INFO_CONFIG) - config_writes(), info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(info(INFO_WINDOW_FROM), info(INFO_WINDOW));
        u_source.stop_at = info(INFO_EVENTS) > 0 ? int'(case_events[0][95:64]) : u_source.length;
        start_stream();
        run_events(limit_ns);
        wait_output(limit_ns);
        check_output(name);
    endtask

    // Register writes, as against table writes, among a case's initial ones
    function automatic int config_writes();
        int count;
        count = 0;
        for (int i = 0; i < info(INFO_CONFIG); i++)
            if (case_regs[i][47:32] < TABLE)
                count++;
        return count;
    endfunction

    // Waits until the converter has been quiet for a while, so that the next
    // valid pair starts a new stream.
    task automatic wait_quiet(input int cycles, input real limit_ns);
        realtime deadline;
        int quiet;
        deadline = $realtime + limit_ns;
        quiet    = 0;
        while (quiet < cycles && $realtime < deadline) begin
            @(negedge clk_core);
            quiet = dac_valid ? 0 : quiet + 1;
        end
        check(quiet >= cycles, $sformatf("dac_valid not low for %0d cycles within %0.0f ns", cycles, limit_ns));
    endtask

    // ========================================================================
    // Converter strobes and threshold reads
    // ========================================================================

    // The strobe of a frame sync at band sample s is driven in core cycle
    // phase of div4 cycle s - 1 (phases 0 and 1) or s - 2 (phases 2 and 3).
    // Div4 cycle T begins FIRST_PAIR_CYCLES before the first pair, plus 4T.
    task automatic drive_strobes();
        int count;
        count = info(INFO_STROBES);
        for (int i = 0; i < count; i++) begin
            longint target;
            int index;
            int phase;
            index  = int'(case_strobes[i][47:16]);
            phase  = int'(case_strobes[i][15:12]);
            target = u_monitor.start_edge - FIRST_PAIR_CYCLES + 4 * (index - (phase < 2 ? 1 : 2)) + phase;
            do begin
                @(posedge clk_core);
                #(u_source.DRIVE_NS);
            end while (u_monitor.edges < target);
            check(u_monitor.edges == target, $sformatf("strobe %0d driven late", i));
            dac_strobe = 3'(case_strobes[i][11:8]);
            dac_level  = 5'(case_strobes[i][4:0]);
            @(posedge clk_core);
            #(u_source.DRIVE_NS);
            dac_strobe = 3'd0;
        end
    endtask

    // THRESHOLD_NOW must step through the model's thresholds in order.
    task automatic follow_thresholds(input int band, input int reads, input real spacing_ns);
        int position;
        int count;
        logic [31:0] value;
        position = 0;
        count    = info(INFO_HISTORY);
        for (int r = 0; r < reads; r++) begin
            #(spacing_ns);
            read_register(THRESHOLD_NOW + 16'(16 * band), value);
            while (position < count && !(int'(case_history[position][19:16]) == band
                                         && case_history[position][14:0] == value[14:0]))
                position++;
            check(position < count,
                  $sformatf("THRESHOLD_NOW of band %0d reads %0d, not a later threshold of the model",
                            band, value[14:0]));
            if (position >= count)
                break;
        end
        $display("THRESHOLD_NOW of band %0d last read %0d", band, value[14:0]);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Runs that follow another, played by processes of their own below
    string order_names [$];
    bit    order_resets [$];
    bit    orders_running = 1'b0;
    string reset_names [$];
    bit    resets_running = 1'b0;

    initial begin
        if (!$value$plusargs("trace=%d", u_monitor.trace))
            u_monitor.trace = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, clk_core period %0.6f ns", test_name, core_period);

        // Runs named together, separated by commas, follow one another,
        // each from both resets. Only the order runs and the port runs of
        // the core reset can follow another run, each group in a process of
        // its own, because a loop around the whole dispatch made the
        // compiler take minutes longer over the simulator's C++.
        begin
            string names [$];
            int first;
            first = 0;
            for (int i = 0; i <= test_name.len(); i++) begin
                if (i == test_name.len() || test_name[i] == ",") begin
                    names.push_back(test_name.substr(first, i - 1));
                    first = i + 1;
                end
            end
            run(names[0]);
            for (int i = 1; i < names.size(); i++) begin
                if (names[i] == "ring_full" || names[i] == "random_order" || names[i] == "silent_band")
                    add_orders(names[i]);
                else if (names[i] == "reset_payload" || names[i] == "reset_cases")
                    reset_names.push_back(names[i]);
                else
                    check(1'b0, $sformatf("%s cannot follow another run", names[i]));
            end
            if (order_names.size() > 0 && failures == 0) begin
                orders_running = 1'b1;
                wait (!orders_running);
            end
            if (reset_names.size() > 0 && failures == 0) begin
                resets_running = 1'b1;
                wait (!resets_running);
            end
        end

        finish_run();
    end

    task automatic run(input string name);
        case (name)
            "workload":     run_workload();
            "qpsk64":       run_stream("qpsk64");
            "sizes":        run_sizes();
            "mixed":        run_mixed();
            "ring_full":    add_orders(name);
            "random_order": add_orders(name);
            "silent_band":  add_orders(name);
            "reset_payload": reset_names.push_back(name);
            "reset_cases":  reset_names.push_back(name);
            "saturation":   run_saturation();
            "underrun":     run_underrun();
            "band_enable":  run_band_enable();
            "strobe":       run_strobe();
            "table":        run_table();
            "core_reset":   run_core_reset();
            "hreset":       run_hreset();
            "reset_length": run_reset_length();
            default:        check(1'b0, $sformatf("unknown run %s", name));
        endcase
    endtask

    // Cases of ring_full and random_order, each from both resets or after a
    // core reset
    function automatic void add_orders(input string name);
        if (name == "ring_full" || name == "silent_band") begin
            order_names.push_back(name);
            order_resets.push_back(1'b1);
        end else begin
            order_names.push_back("random_equal");
            order_resets.push_back(1'b1);
            order_names.push_back("random_mixed");
            order_resets.push_back(1'b0);
        end
    endfunction

    // The cases are played by a process of their own. Verilator builds each
    // process into one C++ function, and the compiler took minutes longer
    // over the main one with them inside.
    initial begin
        wait (orders_running);
        run_orders();
        orders_running = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------------

    task automatic run_workload();
        real rate;
        real window_start;
        watchdog_ns = 300000.0;
        power_up();
        play_case("workload", 200000.0);

        rate         = 2.0 * real'(u_monitor.window_valid) / real'(info(INFO_WINDOW));
        window_start = u_monitor.start_time + real'(info(INFO_WINDOW_FROM)) * core_period;
        $display("FIGURE samples_per_cycle %0.4f", rate);
        $display("FIGURE workload_start_ns %0.1f", window_start);
        $display("FIGURE workload_end_ns %0.1f", window_start + real'(info(INFO_WINDOW)) * core_period);
        $display("payload held by pl_ready in %0d of %0d core cycles", u_source.held_cycles, u_source.cycle);
        check(rate >= 2.0, $sformatf("%0.4f samples per core cycle, below 2.0", rate));
        check(u_source.held_cycles > 0, "pl_ready never held the payload back");

        // The comparison ends before any band has played its last symbol,
        // so every band is still playing when the counters are read.
        check_counters(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Continuous stream compared over the whole case
    // ------------------------------------------------------------------------

    task automatic run_stream(input string name);
        watchdog_ns = 200000.0;
        power_up();
        play_case(name, 150000.0);
        check(u_source.held_cycles > 0, "pl_ready never held the payload back");
        check_counters(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Sizes and prefixes, across bands and within one band
    // ------------------------------------------------------------------------

    task automatic run_sizes();
        watchdog_ns = 300000.0;
        power_up();
        play_case("sizes_bands", 100000.0);
        check_counters(1'b1);

        u_monitor.disarm();
        core_reset(8);
        play_case("sizes_band", 150000.0);
        check_counters(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Bands of mixed sizes, source in playing order
    // ------------------------------------------------------------------------

    task automatic run_mixed();
        real first_rate;
        real second_rate;
        watchdog_ns = 400000.0;
        power_up();
        mixed_case("mixed_64_512", first_rate);
        u_monitor.disarm();
        core_reset(8);
        mixed_case("mixed_sizes", second_rate);
        $display("FIGURE mixed_samples_per_cycle %0.4f", (first_rate < second_rate) ? first_rate : second_rate);
    endtask

    task automatic mixed_case(input string name, output real rate);
        int held;
        logic [31:0] value;
        held = u_source.held_cycles;
        wait_configured();
        load_case(name);
        configure(0, info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(info(INFO_WINDOW_FROM), info(INFO_WINDOW));
        u_source.stop_at = u_source.length;
        start_stream();
        watch_underruns(name, 100000.0);
        wait_output(100000.0);
        check_output(name);

        // The pairs end before the first band runs out, so every band is
        // still playing when its counter is read.
        for (int band = 0; band < 4; band++) begin
            read_register(UNDERRUNS + 16'(16 * band), value);
            $display("UNDERRUNS %s band %0d: %0d", name, band, value[15:0]);
            check(value[15:0] == 16'd0,
                  $sformatf("%s: UNDERRUNS of band %0d is %0d while every band plays", name, band, value[15:0]));
        end
        check_counters(1'b0);

        rate = 2.0 * real'(u_monitor.window_valid) / real'(info(INFO_WINDOW));
        $display("%s: %0.4f samples per core cycle over %0d core cycles, payload held by pl_ready in %0d cycles",
                 name, rate, info(INFO_WINDOW), u_source.held_cycles - held);
        check(rate >= 2.0, $sformatf("%s: %0.4f samples per core cycle, below 2.0", name, rate));
        check(u_source.held_cycles > held, $sformatf("%s: pl_ready never held the payload back", name));
    endtask

    // Reads UNDERRUNS of the bands still at zero until the last expected
    // pair, and prints for each band the core cycles of the stream between
    // which its counter first left zero. The counter leads band_sample by
    // two div4 cycles.
    task automatic watch_underruns(input string name, input real limit_ns);
        realtime deadline;
        longint  zero_at [4];
        bit      seen    [4];
        longint  asked_at;
        int      reads;
        logic [31:0] value;
        deadline = $realtime + limit_ns;
        reads    = 0;
        while (!u_monitor.started && $realtime < deadline)
            @(posedge clk_core);
        for (int band = 0; band < 4; band++) begin
            zero_at[band] = 0;
            seen[band]    = 1'b0;
        end
        while (u_monitor.started && !u_monitor.done() && $realtime < deadline) begin
            for (int band = 0; band < 4; band++) begin
                if (seen[band])
                    continue;
                asked_at = u_monitor.edges - u_monitor.start_edge;
                read_register(UNDERRUNS + 16'(16 * band), value);
                reads++;
                if (value[15:0] == 16'd0) begin
                    zero_at[band] = asked_at;
                end else begin
                    seen[band] = 1'b1;
                    $display("%s: UNDERRUNS of band %0d first read %0d at core cycle %0d of the stream, zero at cycle %0d",
                             name, band, value[15:0], u_monitor.edges - u_monitor.start_edge, zero_at[band]);
                end
            end
            @(posedge hclk);
        end
        $display("%s: UNDERRUNS read %0d times while the pairs were compared", name, reads);
    endtask

    // ------------------------------------------------------------------------
    // Start rule: a full ring ahead of another band's first symbol
    // ------------------------------------------------------------------------

    // A band's request for a full ring waits for its reader to free a slot.
    // That takes at most one slot's playing time (640 div4 cycles) after the
    // slot's last symbol is written (269 after its grant at 512 points), and
    // the mapper then needs at most 130 cycles for the waiting symbol. The
    // port may therefore hold a byte for 1,039 div4 cycles, rounded up here
    // to 1,050 (4,200 core cycles), as long as a symbol fills seven FIFO words.
    localparam int STOP_CYCLES = 4200;

    int stream_cycle = 0;

    task automatic run_orders();
        for (int i = 0; i < order_names.size() && failures == 0; i++) begin
            u_monitor.disarm();
            u_tracker.disarm();
            watchdog_start = $realtime;
            watchdog_ns    = 120000.0;
            if (order_resets[i]) begin
                if (core_release_cycle != 0) begin
                    @(posedge clk_core);
                    #(0.3);
                    rst_core_n = 1'b0;
                    hresetn    = 1'b0;
                end
                power_up();
            end else begin
                core_reset(8);
            end
            order_case(order_names[i], 100000.0);
        end
    endtask

    // Plays a case whose bands may start apart and run dry. The tracker
    // places every band's symbols and zeros in the converter stream. Once
    // every symbol has been played the bands are disabled, and the zeros of
    // each band, less the four of the stop, must equal its UNDERRUNS.
    task automatic order_case(input string name, input real limit_ns);
        realtime deadline;
        int lengths [4];
        int symbols [4];
        int levels  [4];
        logic [31:0] value;
        wait_configured();
        load_case(name);
        for (int b = 0; b < 4; b++) begin
            lengths[b] = info(INFO_BAND_SAMPLES + b);
            symbols[b] = info(INFO_BAND_SYMBOLS + b);
            levels[b]  = info(INFO_THRESHOLD + b);
        end
        u_tracker.load({"tests/cases/", name, ".bands"}, lengths, symbols, levels, info(INFO_EXTRA),
                       case_band_enable());
        for (int i = 0; i < u_source.length; i++) begin
            if (u_source.stream[i][10] && u_tracker.sent_count < u_tracker.SYMBOLS) begin
                u_tracker.sent_band[u_tracker.sent_count] = u_source.stream[i][9:8];
                u_tracker.sent_count++;
            end
        end
        configure(0, info(INFO_CONFIG));
        wait_configured();
        u_tracker.arm();
        u_source.stop_at = u_source.length;
        start_stream();
        stream_cycle = u_source.cycle;

        deadline = $realtime + limit_ns;
        while (!u_tracker.complete() && !u_tracker.failed && !u_tracker.ended && $realtime < deadline) begin
            @(posedge clk_core);
            if (u_source.held_run > STOP_CYCLES) begin
                report_stop(name);
                finish_run();
            end
        end
        check(!u_tracker.failed, $sformatf("%s: %s", name, u_tracker.failure));
        check(u_tracker.complete(), $sformatf("%s: symbols left after %0.0f ns:%s", name, limit_ns,
                                              u_tracker.where_bands()));
        if (failures > 0)
            return;

        // Stop every band, in underrun, and take the rest of the stream.
        write_register(BAND_ENABLE, 32'h0);
        while (!(u_tracker.ended && u_tracker.block == u_tracker.blocks_seen()) && !u_tracker.failed
               && $realtime < deadline)
            @(posedge clk_core);
        check(u_tracker.ended, $sformatf("%s: dac_valid still high %0.0f ns after the bands were disabled",
                                         name, limit_ns));
        check(!u_tracker.failed, $sformatf("%s: %s", name, u_tracker.failure));
        check(u_tracker.pairs % 4 == 0 && u_tracker.block == u_tracker.blocks_seen(),
              $sformatf("%s: %0d pairs, %0d blocks placed", name, u_tracker.pairs, u_tracker.block));
        check(u_source.position == u_source.length,
              $sformatf("%s: %0d of %0d bytes taken", name, u_source.position, u_source.length));

        for (int b = 0; b < 4; b++) begin
            if (lengths[b] == 0 && ((u_tracker.enabled >> b) & 1) != 0) begin
                read_register(UNDERRUNS + 16'(16 * b), value);
                $display("%s band %0d: enabled and never sent a symbol, UNDERRUNS %0d", name, b, value[15:0]);
                check(value[15:0] == 16'd0, $sformatf("%s: UNDERRUNS of silent band %0d is %0d", name, b, value[15:0]));
            end
            if (lengths[b] == 0)
                continue;
            read_register(UNDERRUNS + 16'(16 * b), value);
            $display("%s band %0d: %0d symbols from block %0d (%0d sent by then), %0d zeros before the last symbol and %0d after it, UNDERRUNS %0d",
                     name, b, u_tracker.symbols_played[b], u_tracker.band_start[b], u_tracker.band_start_sent[b],
                     u_tracker.zeros_inside[b], u_tracker.zeros[b] - u_tracker.zeros_inside[b], value[15:0]);
            check(u_tracker.symbols_played[b] == symbols[b],
                  $sformatf("%s: band %0d played %0d of %0d symbols", name, b, u_tracker.symbols_played[b],
                            symbols[b]));
            check(value[15:0] == 16'(u_tracker.underrun_zeros(b)),
                  $sformatf("%s: UNDERRUNS of band %0d is %0d, the stream holds %0d zeros in underrun",
                            name, b, value[15:0], u_tracker.underrun_zeros(b)));
        end
        check_counters(1'b0);
        $display("%s: %0d blocks, pl_ready held a byte for %0d core cycles at most (bound %0d)",
                 name, u_tracker.block, u_source.longest_held, STOP_CYCLES);
    endtask

    // BAND_ENABLE as the case's initial writes leave it
    function automatic int case_band_enable();
        int mask;
        mask = 0;
        for (int i = 0; i < info(INFO_CONFIG); i++)
            if (case_regs[i][47:32] == BAND_ENABLE)
                mask = int'(case_regs[i][3:0]);
        return mask;
    endfunction

    task automatic report_stop(input string name);
        string played;
        played = "";
        for (int b = 0; b < 4; b++)
            if (info(INFO_BAND_SAMPLES + b) > 0)
                played = {played, $sformatf(", band %0d %0d", b, u_tracker.symbols_played[b])};
        check(1'b0, $sformatf("%s: payload stopped, pl_ready low for %0d core cycles from core cycle %0d of the stream, with symbol %0d of %0d on offer and byte %0d of %0d; symbols played%s; %0d pairs seen",
                              name, u_source.held_run, u_source.held_since - stream_cycle, u_source.symbols_taken(),
                              count_symbols(), u_source.position, u_source.length, played, u_tracker.pairs));
    endtask

    function automatic int count_symbols();
        int total;
        total = 0;
        for (int b = 0; b < 4; b++)
            total += info(INFO_BAND_SYMBOLS + b);
        return total;
    endfunction

    // ------------------------------------------------------------------------
    // Constant full-gain payload
    // ------------------------------------------------------------------------

    task automatic run_saturation();
        watchdog_ns = 150000.0;
        power_up();
        play_case("saturation", 100000.0);
        check(u_monitor.largest == info(INFO_EXTRA),
              $sformatf("largest converter sample %0d, expected %0d", u_monitor.largest, info(INFO_EXTRA)));
        check(u_monitor.smallest == info(INFO_SMALLEST),
              $sformatf("smallest converter sample %0d, expected %0d", u_monitor.smallest, info(INFO_SMALLEST)));
        check_counters(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Source stops, short and long symbols
    // ------------------------------------------------------------------------

    task automatic run_underrun();
        logic [31:0] first_count;
        logic [31:0] second_count;
        watchdog_ns = 150000.0;
        power_up();
        play_case("underrun", 100000.0);
        check_counters(1'b1);

        // Zeros are counted for as long as the band stays in underrun.
        read_register(UNDERRUNS, first_count);
        #(500.0);
        read_register(UNDERRUNS, second_count);
        check(second_count[15:0] > first_count[15:0],
              $sformatf("UNDERRUNS of band 0 stays at %0d in underrun", second_count[15:0]));
    endtask

    // ------------------------------------------------------------------------
    // Band disable and enable
    // ------------------------------------------------------------------------

    task automatic run_band_enable();
        watchdog_ns = 200000.0;
        power_up();

        // Band 2 off in mid-symbol with its next symbol queued
        play_case("band_enable", 100000.0);
        check_counters(1'b0);

        // Band 0 off in underrun, band 2 back on, then off and on again in
        // mid-symbol while a symbol of it is in the IFFT
        load_case("band_restart");
        configure(0, info(INFO_CONFIG));
        wait_configured();
        wait_quiet(64, 20000.0);
        u_monitor.arm(0, 0);
        u_monitor.split_at = info(INFO_EXTRA);
        u_source.stop_at   = int'(case_events[0][95:64]);
        start_stream();
        run_events(60000.0);
        wait_output(60000.0);
        check_output("band_restart");
        expect_register(DROPS + 16'd32, 32'd3);
    endtask

    // ------------------------------------------------------------------------
    // Converter strobe, frames and the budget loop
    // ------------------------------------------------------------------------

    task automatic run_strobe();
        watchdog_ns = 300000.0;
        power_up();
        loop_segment("loop_top", 1'b1);
        u_monitor.disarm();
        core_reset(6, 0.2);
        loop_segment("loop_bottom", 1'b0);
        u_monitor.disarm();
        core_reset(6, 0.2);
        loop_segment("loop_margin", 1'b0);
        u_monitor.disarm();
        core_reset(6, 0.2);
        excess_segment("excess_moves", 1'b1);
        u_monitor.disarm();
        core_reset(6, 0.2);
        excess_segment("excess_holds", 1'b0);
    endtask

    task automatic loop_segment(input string name, input bit with_table);
        logic [31:0] value;
        load_case(name);
        configure(with_table ? 0 : info(INFO_CONFIG) - config_writes(), info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        dac_level = 5'd9;
        start_stream();
        fork
            begin
                while (!u_monitor.started)
                    @(posedge clk_core);
                drive_strobes();
            end
            begin
                while (!u_monitor.started)
                    @(posedge clk_core);
                follow_thresholds(0, 12, 1500.0);
            end
        join
        wait_output(80000.0);
        check_output(name);
        check_counters(1'b1);
        expect_register(CONVERTER, case_info[INFO_CONVERTER], 32'h00FF_1F1F);
        read_register(FRAME_COUNT, value);
        check(value[15:0] > 16'd100, $sformatf("FRAME_COUNT %0d after the stream", value[15:0]));
        follow_thresholds(2, 1, 0.0);
        snapshot_phase();
        stopped_threshold();
    endtask

    // The watermark snapshot taken at div4 edge E holds the level registered
    // at core edge E - 2, which is the level driven in core phase 1.
    task automatic snapshot_phase();
        logic [4:0] level;
        level        = phase_level[1];
        phase_levels = 1'b1;
        repeat (16) @(posedge clk_core);
        expect_register(CONVERTER, {19'h0, level, 3'h0, level}, 32'h0000_1F1F);
        phase_levels = 1'b0;
        @(posedge clk_core);
        #(u_source.DRIVE_NS);
        dac_strobe = 3'd0;
        dac_level  = 5'd9;
    endtask

    // Band 2 is stopped while band 0 plays on in underrun. A band that does
    // not play takes its threshold from BAND_THRESHOLD again, whatever the
    // loop made of it.
    task automatic stopped_threshold();
        logic [31:0] configured;
        write_register(BAND_ENABLE, 32'h1);
        wait_configured();
        read_register(BAND_THRESHOLD + 16'd32, configured);
        #(200.0);
        expect_register(THRESHOLD_NOW + 16'd32, configured, 32'h7FFF);
    endtask

    // Four bands clip with margins at the totals of their first frame, so
    // that the first decision shows any wrong band excess.
    task automatic excess_segment(input string name, input bit with_table);
        wait_configured();
        load_case(name);
        configure(with_table ? 0 : info(INFO_CONFIG) - config_writes(), info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        start_stream();
        first_decision(50000.0);
        wait_output(80000.0);
        check_output(name);
        check_counters(1'b1);
    endtask

    // THRESHOLD_NOW of every band once the first decision has acted
    task automatic first_decision(input real limit_ns);
        wait_band_index(info(INFO_EXTRA), limit_ns);
        for (int band = 0; band < 4; band++)
            expect_register(THRESHOLD_NOW + 16'(16 * band), case_info[INFO_THRESHOLD + band], 32'h7FFF);
    endtask

    // ------------------------------------------------------------------------
    // Table and register access
    // ------------------------------------------------------------------------

    task automatic run_table();
        logic [31:0] value;
        int response;
        watchdog_ns = 200000.0;
        power_up();

        // While no symbol is in flight
        wait_configured();
        table_round_trip(1536, 100);

        load_case("traffic");
        configure(0, info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        start_stream();
        while (!u_monitor.started)
            @(posedge clk_core);

        // During traffic: entries in use read back, the free band written
        table_read_back(0, 64);
        table_read_back(256, 16);
        table_round_trip(1536 + 37, 40);
        expect_register(THRESHOLD_NOW, case_info[INFO_THRESHOLD]);
        expect_register(THRESHOLD_NOW + 16'd16, case_info[INFO_THRESHOLD + 1]);
        for (int i = info(INFO_CONFIG) - config_writes(); i < info(INFO_CONFIG); i++)
            expect_register(case_regs[i][47:32], case_regs[i][31:0]);
        expect_register(ID, ID_VALUE);

        // Errors: unmapped, read-only, wrong size, misaligned
        write_register(16'h002C, 32'h1, ERROR);
        write_register(16'h0080, 32'h1, ERROR);
        read_register(16'h0148, value, ERROR);
        write_register(ID, 32'h0, ERROR);
        write_register(STATUS, 32'h0, ERROR);
        write_register(THRESHOLD_NOW, 32'h0, ERROR);
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        u_ahb.transfer_now(1'b0, CTRL, 32'h0, value, response, 3'b001);
        check(response == ERROR, "halfword read of CTRL not refused");
        read_register(16'h0006, value, ERROR);
        expect_register(ID, ID_VALUE);

        wait_output(100000.0);
        check_output("traffic");
        check_counters(1'b1);

        // During the core reset: ERROR after one wait state, registers served
        fork
            core_reset(200);
            begin
                repeat (6) @(posedge hclk);
                expect_register(STATUS, 32'h3, 32'h3);
                u_ahb.read(TABLE, value, response);
                check(response == ERROR && u_ahb.last_waits == 1,
                      $sformatf("table read in core reset ended %s after %0d wait states",
                                u_ahb.response_name(response), u_ahb.last_waits));
                u_ahb.write(TABLE + 16'd4, 32'h0123, response);
                check(response == ERROR, "table write in core reset not refused");
                u_ahb.read(FRAME_COUNT, value, response);
                check(response == ERROR && u_ahb.last_waits == 1, "status read in core reset not refused");
                write_register(BAND_THRESHOLD + 16'd16, 32'd4321);
                expect_register(BAND_THRESHOLD + 16'd16, 32'd4321);
            end
        join
        wait_configured();
        expect_register(THRESHOLD_NOW + 16'd16, 32'd4321);
        expect_core_reset_values();
        table_read_back(0, 8);
        expect_register(TABLE + 16'(4 * (1536 + 37)), 32'(table_value(1536 + 37)));
    endtask

    function automatic logic [15:0] table_value(input int index);
        return 16'((index * 40503 + 77) & 16'h0FFF);
    endfunction

    task automatic table_fill(input int first, input int count);
        for (int i = first; i < first + count; i++)
            write_register(TABLE + 16'(4 * i), 32'(table_value(i)));
    endtask

    task automatic table_round_trip(input int first, input int count);
        for (int i = first; i < first + count; i++)
            write_register(TABLE + 16'(4 * i), {16'hBEEF, 4'hA, 12'(table_value(i))});
        for (int i = first; i < first + count; i++)
            expect_register(TABLE + 16'(4 * i), 32'(table_value(i)));
    endtask

    // Entries written by case writes first to first + count - 1
    task automatic table_read_back(input int first, input int count);
        for (int i = first; i < first + count; i++)
            expect_register(case_regs[i][47:32], case_regs[i][31:0]);
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------------------

    task automatic run_core_reset();
        logic [31:0] value;
        int response;
        watchdog_ns = 300000.0;
        power_up();

        // Mid-traffic, with a table read in flight
        load_case("traffic");
        configure(0, info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        start_stream();
        wait_band_index(1500, 50000.0);
        fork
            u_ahb.read(TABLE + 16'd8, value, response);
            begin
                repeat (2) @(posedge hclk);
                u_monitor.disarm();
                core_reset(16, 0.37);
            end
        join
        check(u_monitor.mismatches == 0 && u_monitor.index > 1000,
              $sformatf("traffic before the core reset: %0d mismatches in %0d pairs",
                        u_monitor.mismatches, u_monitor.index));
        check(response == ERROR || (response == OKAY && value == case_regs[2][31:0]),
              $sformatf("table read cut by the core reset ended %s with %h", u_ahb.response_name(response), value));
        u_source.abandon(0);

        // First hclk cycle after the release: the core is still in reset
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        u_ahb.transfer_now(1'b0, THRESHOLD_NOW, 32'h0, value, response);
        check(response == ERROR, $sformatf("status read just after the core reset ended %s",
                                           u_ahb.response_name(response)));
        wait_configured();
        expect_core_reset_values();
        table_read_back(0, 16);

        // Minimum length in each core phase, then a fresh stream
        for (int phase = 0; phase < 4; phase++) begin
            play_case("restart", 20000.0, phase == 0);
            while ((core_cycle - core_release_cycle) % 4 != phase)
                @(posedge clk_core);
            u_monitor.disarm();
            core_reset(CORE_RESET_CYCLES, 0.05 + 0.2 * phase);
            u_source.abandon(0);
            wait_configured();
        end
        play_case("restart", 20000.0, 1'b0);
        check_counters(1'b0);

        // Every cycle of a table write and of a status read
        table_fill(1536, 16);
        read_register(TABLE, first_entry);
        for (int offset = 0; offset < 14; offset++)
            cut_table_write(1536 + offset, offset, 1'b1);
        for (int offset = 0; offset < 14; offset++)
            cut_status_read(offset, 1'b1);
        play_case("restart", 20000.0, 1'b0);
    endtask

    // A table write whose data phase is cut by a reset after offset hclk
    // cycles. The entry ends up with the new value or the old one, and no
    // other entry changes.
    task automatic cut_table_write(input int index, input int offset, input bit core);
        logic [31:0] old_value;
        logic [31:0] neighbour;
        logic [31:0] seen;
        logic [31:0] unused;
        logic [15:0] new_value;
        int response;
        string outcome;
        string cause;
        read_register(TABLE + 16'(4 * index), old_value);
        read_register(TABLE + 16'(4 * (index + 1)), neighbour);
        new_value = 16'(old_value[11:0] ^ 12'h5A5) | 16'h0100;
        fork
            begin
                @(posedge hclk);
                #(u_ahb.DRIVE_NS);
                u_ahb.transfer_now(1'b1, TABLE + 16'(4 * index), 32'(new_value), unused, response);
            end
            begin
                @(posedge hclk);
                repeat (offset) @(posedge hclk);
                if (core)
                    core_reset(16, 0.21);
                else
                    ahb_reset(AHB_RESET_CYCLES);
            end
        join
        wait_configured();
        read_register(TABLE + 16'(4 * index), seen);
        outcome = (seen[11:0] == new_value[11:0]) ? "written" : "kept";
        cause   = core ? "core reset" : "hresetn";
        $display("%s at cycle %0d of a table write: %s, entry %s", cause, offset,
                 u_ahb.response_name(response), outcome);
        check(seen[11:0] == new_value[11:0] || (response != OKAY && seen[11:0] == old_value[11:0]),
              $sformatf("table entry %0d is %h after a %s cut at cycle %0d (%s), old %h, written %h",
                        index, seen[11:0], cause, offset,
                        u_ahb.response_name(response), old_value[11:0], new_value[11:0]));
        expect_register(TABLE + 16'(4 * (index + 1)), neighbour);
        expect_register(TABLE, first_entry);
    endtask

    // A status read cut by a reset, then reads that must not see its data.
    task automatic cut_status_read(input int offset, input bit core);
        logic [31:0] value;
        int response;
        fork
            begin
                @(posedge hclk);
                #(u_ahb.DRIVE_NS);
                u_ahb.transfer_now(1'b0, THRESHOLD_NOW + 16'd32, 32'h0, value, response);
            end
            begin
                @(posedge hclk);
                repeat (offset) @(posedge hclk);
                if (core)
                    core_reset(16, 0.13);
                else
                    ahb_reset(AHB_RESET_CYCLES);
            end
        join
        check(response != OKAY || value[14:0] == 15'h7FFF,
              $sformatf("THRESHOLD_NOW read cut at cycle %0d returned %h", offset, value));
        wait_configured();
        expect_register(DROPS + 16'd32, 32'h0);
        expect_register(THRESHOLD_NOW + 16'd32, 32'h7FFF);
        expect_register(ID, ID_VALUE);
    endtask

    // ------------------------------------------------------------------------
    // AHB reset alone
    // ------------------------------------------------------------------------

    task automatic run_hreset();
        logic [31:0] value;
        int response;
        watchdog_ns = 300000.0;
        power_up();

        // A band playing: the copy of the reset values disables it, so it
        // stops at the end of its symbol.
        load_case("long_symbol");
        configure(0, info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(0, 0);
        u_monitor.split_at = info(INFO_EXPECT);
        u_source.stop_at = u_source.length;
        start_stream();
        wait_band_index(info(INFO_EXTRA), 50000.0);
        ahb_reset(AHB_RESET_CYCLES);

        // Write and read back from the first cycle after the release
        u_ahb.transfer_now(1'b1, BAND_MARGIN + 16'd16, 32'h00AB_CDEF, value, response);
        check(response == OKAY, $sformatf("write in the first cycle after hresetn ended %s",
                                          u_ahb.response_name(response)));
        check(u_ahb.last_waits == 0, "write after hresetn waited");
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        u_ahb.transfer_now(1'b0, BAND_MARGIN + 16'd16, 32'h0, value, response);
        check(response == OKAY && value == 32'h00AB_CDEF,
              $sformatf("read-back after hresetn ended %s with %h", u_ahb.response_name(response), value));
        write_register(BAND_MARGIN + 16'd16, 32'h0);
        expect_reset_registers();

        wait_output(60000.0);
        wait_quiet(32, 10000.0);
        check_output("long_symbol");
        expect_register(DROPS + 16'd32, 32'h0);

        // Every cycle of a table write and of a status read
        table_fill(1536, 34);
        write_register(TABLE, 32'h0321);
        read_register(TABLE, first_entry);
        for (int offset = 0; offset < 16; offset++)
            cut_table_write(1536 + 2 * offset, offset, 1'b0);
        for (int offset = 0; offset < 16; offset++)
            cut_status_read(offset, 1'b0);

        // The block runs again from the same table
        play_case("restart", 30000.0, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Minimum reset lengths from a random start state
    // ------------------------------------------------------------------------

    task automatic run_reset_length();
        logic [31:0] value;
        int response;
        int in_flight_cycles;
        watchdog_ns = 200000.0;

        // Random start: no reset yet, every input busy
        rst_core_n = 1'b1;
        hresetn    = 1'b1;
        u_source.random_inputs(1'b1);
        converter_noise = 1'b1;
        u_ahb.random_cycles(40);

        // Both resets at their minimum lengths, together. An access may be
        // in flight, so the core reset lasts three hclk cycles.
        in_flight_cycles = int'($ceil(real'(CORE_RESET_HCLK) * hclk_period / core_period));
        fork
            ahb_reset(AHB_RESET_CYCLES);
            begin
                @(posedge hclk);
                core_reset(in_flight_cycles, 0.3);
            end
        join
        u_source.random_inputs(1'b0);
        converter_noise = 1'b0;
        dac_strobe = 3'd0;
        expect_reset_registers();
        wait_configured();
        expect_core_reset_values();
        expect_register(THRESHOLD_NOW, 32'h7FFF);
        play_case("restart", 30000.0, 1'b1);

        // Core reset alone, four core cycles, no access in flight, then a
        // register write in the first hclk cycle after the release
        u_monitor.disarm();
        core_reset(CORE_RESET_CYCLES, 0.45);
        u_source.abandon(0);
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        u_ahb.transfer_now(1'b1, BAND_MARGIN + 16'd16, 32'h0012_3456, value, response);
        check(response == OKAY, $sformatf("write in the first cycle after the core reset ended %s",
                                          u_ahb.response_name(response)));
        expect_register(BAND_MARGIN + 16'd16, 32'h0012_3456);
        wait_configured();
        expect_core_reset_values();
        expect_register(BAND_ENABLE, 32'h2);
        play_case("restart", 30000.0, 1'b0);

        // hresetn alone, one cycle, then an access in the first cycle
        ahb_reset(AHB_RESET_CYCLES);
        u_ahb.transfer_now(1'b0, BAND_ENABLE, 32'h0, value, response);
        check(response == OKAY && value == 32'h0,
              $sformatf("BAND_ENABLE read in the first cycle after hresetn ended %s with %h",
                        u_ahb.response_name(response), value));
        expect_reset_registers();
        wait_configured();
        u_monitor.disarm();
        u_source.abandon(0);
        wait_quiet(32, 20000.0);
        play_case("restart", 30000.0, 1'b0);

        // Both again, hresetn released first, then an access to the core side
        fork
            ahb_reset(AHB_RESET_CYCLES);
            core_reset(in_flight_cycles, 0.1);
        join
        u_source.abandon(0);
        u_ahb.read(UNDERRUNS, value, response);
        check(response == ERROR || value == 32'h0,
              $sformatf("UNDERRUNS read after both resets ended %s with %h", u_ahb.response_name(response), value));
        wait_configured();
        expect_core_reset_values();
        play_case("restart", 30000.0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Payload port after a core reset
    // ------------------------------------------------------------------------

    // These runs also follow another run, from both resets, in a process of
    // their own for the reason given above.
    initial begin
        wait (resets_running);
        for (int i = 0; i < reset_names.size() && failures == 0; i++) begin
            u_monitor.disarm();
            watchdog_start = $realtime;
            if (core_release_cycle != 0) begin
                @(posedge clk_core);
                #(0.3);
                rst_core_n = 1'b0;
                hresetn    = 1'b0;
            end
            if (reset_names[i] == "reset_payload")
                run_reset_payload();
            else
                run_reset_cases();
        end
        resets_running = 1'b0;
    end

    // First pl_ready high after the last core reset acted, or -1
    bit      port_watching  = 1'b0;
    realtime port_open_time = -1;

    always @(negedge clk_core)
        if (port_watching && pl_ready && port_open_time < 0)
            port_open_time = $realtime;

    // The source is loaded with a case while rst_core_n is low and offers its
    // first byte in the first core cycle after the release. The monitor
    // compares from the first pair.
    task automatic source_in_reset(input string name);
        wait (!rst_core_n);
        u_source.abandon(0);
        load_case(name);
        repeat (4) @(posedge clk_core);
        port_watching  = 1'b1;
        port_open_time = -1;
        wait (rst_core_n);
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        u_source.start();
    endtask

    task automatic core_reset_with_source(input string name, input int cycles, input real offset_ns);
        fork
            core_reset(cycles, offset_ns);
            source_in_reset(name);
        join
    endtask

    // Reads STATUS back to back until copy_pending reads 0, and gives the end
    // of the last read that saw the core in reset and of the first that saw
    // no copy pending.
    task automatic follow_copy(output realtime in_reset_until, output realtime copied_at);
        logic [31:0] status;
        int polls;
        in_reset_until = 0;
        copied_at      = -1;
        polls          = 0;
        status         = 32'h3;
        while (status[1] && polls < 400) begin
            read_register(STATUS, status);
            polls++;
            if (status[0])
                in_reset_until = $realtime;
        end
        if (!status[1])
            copied_at = $realtime;
        check(!status[1], $sformatf("STATUS still %h after %0d reads", status, polls));
    endtask

    // A copy starts only once the hclk side sees the core out of reset (or
    // after the settle count of hresetn), and its request passes three div4
    // edges of synchronizer, two div4 periods at least, before the shadows
    // load. pl_ready must rise after that and before STATUS.copy_pending
    // reads 0.
    localparam int REQUEST_SYNC_CYCLES = 8;

    task automatic check_port_open(input string what, input realtime copy_from, input realtime latest);
        realtime earliest;
        earliest = copy_from + REQUEST_SYNC_CYCLES * core_period;
        $display("%s: pl_ready rose at %0.3f ns, the copy could load from %0.3f ns, STATUS.copy_pending read 0 at %0.3f ns",
                 what, port_open_time, earliest, latest);
        check(port_open_time >= 0 && port_open_time <= latest,
              $sformatf("%s: pl_ready still low when STATUS.copy_pending read 0 at %0.3f ns", what, latest));
        check(port_open_time < 0 || port_open_time > earliest,
              $sformatf("%s: pl_ready rose at %0.3f ns, before the copy after the reset could load (%0.3f ns)",
                        what, port_open_time, earliest));
        port_watching = 1'b0;
    endtask

    // DROPS of every band against the expected counts
    task automatic expect_drops(input string what, input int expected [4]);
        logic [31:0] value;
        string text;
        text = "";
        for (int band = 0; band < 4; band++) begin
            read_register(DROPS + 16'(16 * band), value);
            text = {text, $sformatf(" %0d", value[15:0])};
            check(value[15:0] == 16'(expected[band]),
                  $sformatf("%s: DROPS of band %0d is %0d, expected %0d", what, band, value[15:0], expected[band]));
        end
        $display("%s: DROPS of bands 0 to 3:%s", what, text);
    endtask

    function automatic string symbols_taken_text();
        return $sformatf("%0d %0d %0d %0d", u_source.band_sent[0], u_source.band_sent[1],
                         u_source.band_sent[2], u_source.band_sent[3]);
    endfunction

    // A case configured, with its table if asked, and played until the given
    // band sample
    task automatic traffic(input string name, input int band_index, input bit with_table = 1'b1);
        wait_configured();
        load_case(name);
        configure(with_table ? 0 : info(INFO_CONFIG) - config_writes(), info(INFO_CONFIG));
        wait_configured();
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        start_stream();
        wait_band_index(band_index, 50000.0);
        u_monitor.disarm();
    endtask

    // The source keeps its symbols from a core reset until the first copy,
    // so a stream sent from the first core cycle after the reset plays whole.
    // The release moves through the phases of hclk, which set how long the
    // copy takes to arrive.
    localparam int PAYLOAD_RESETS = 8;

    task automatic run_reset_payload();
        realtime in_reset_until;
        realtime copied_at;
        string   what;
        watchdog_ns = 300000.0;
        power_up();
        for (int i = 0; i < PAYLOAD_RESETS; i++) begin
            what = $sformatf("reset_payload, core reset of %0d cycles", 16 + i);
            traffic("qpsk64", 800, i == 0);
            core_reset_with_source("qpsk64", 16 + i, 0.37);
            follow_copy(in_reset_until, copied_at);
            $display("%s: symbols taken of bands 0 to 3 when STATUS.copy_pending read 0: %s", what,
                     symbols_taken_text());
            check_port_open(what, in_reset_until, copied_at);
            wait_output(20000.0);
            expect_drops(what, '{0, 0, 0, 0});
            check_output(what);
            check_counters(1'b1);
        end
    endtask

    task automatic run_reset_cases();
        watchdog_ns = 600000.0;
        power_up();
        both_resets();
        core_reset_in_hreset();
        write_in_core_reset();
        for (int offset = 0; offset < 12; offset++)
            core_reset_in_copy(offset, 16);
        for (int offset = 2; offset < 12; offset++)
            short_reset_in_copy(offset);
        disabled_copy();
    endtask

    // rst_core_n and hresetn together in traffic. The copy after them holds
    // the reset values, so the port opens with every band disabled and the
    // symbols are dropped until the bands are configured again.
    task automatic both_resets();
        realtime in_reset_until;
        realtime copied_at;
        int sent [4];
        $display("both resets in traffic");
        traffic("qpsk64", 800);
        fork
            ahb_reset(2);
            core_reset_with_source("restart", 16, 0.3);
        join
        follow_copy(in_reset_until, copied_at);
        check_port_open("both resets", ahb_release_time + 15.0 * hclk_period, copied_at);
        wait_source_at(u_source.length, 20000.0);
        wait_quiet(64, 10000.0);
        check(!u_monitor.started, "both resets: dac_valid high with every band disabled");
        sent = u_source.band_sent;
        expect_drops("both resets, reset values", sent);
        play_case("restart", 30000.0, 1'b1);
        expect_drops("both resets, configured", sent);
    endtask

    // hresetn low across a core reset. No copy comes while hresetn is low, so
    // the port stays closed until hresetn is released and its copy arrives.
    task automatic core_reset_in_hreset();
        realtime in_reset_until;
        realtime copied_at;
        int sent [4];
        $display("core reset with hresetn held low");
        traffic("qpsk64", 800);
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        core_reset_with_source("restart", 16, 0.3);
        repeat (2000) @(posedge clk_core);
        check(port_open_time < 0,
              $sformatf("core reset in hresetn: pl_ready rose at %0.3f ns with hresetn low", port_open_time));
        check(u_source.position == 0,
              $sformatf("core reset in hresetn: %0d bytes taken with hresetn low", u_source.position));
        @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        hresetn = 1'b1;
        ahb_release_cycle = hclk_cycle;
        ahb_release_time  = $realtime;
        follow_copy(in_reset_until, copied_at);
        check_port_open("core reset in hresetn", ahb_release_time + 15.0 * hclk_period, copied_at);
        wait_source_at(u_source.length, 20000.0);
        wait_quiet(64, 10000.0);
        check(!u_monitor.started, "core reset in hresetn: dac_valid high with every band disabled");
        sent = u_source.band_sent;
        expect_drops("core reset in hresetn, reset values", sent);
        play_case("restart", 30000.0, 1'b1);
        expect_drops("core reset in hresetn, configured", sent);
    endtask

    // A register write in the core reset completes on the hclk side and is
    // carried by the first copy after it. Band 3 is enabled only by it.
    task automatic write_in_core_reset();
        realtime in_reset_until;
        realtime copied_at;
        int mask;
        $display("register write in the core reset");
        traffic("qpsk64", 800);
        mask = case_band_enable();
        write_register(BAND_ENABLE, 32'(mask & 'h7));
        wait_configured();
        fork
            core_reset_with_source("qpsk64", 200, 0.3);
            begin
                repeat (6) @(posedge hclk);
                expect_register(STATUS, 32'h3, 32'h3);
                write_register(BAND_ENABLE, 32'(mask));
                expect_register(BAND_ENABLE, 32'(mask));
                expect_register(STATUS, 32'h3, 32'h3);
            end
        join
        follow_copy(in_reset_until, copied_at);
        $display("write in the core reset: symbols taken of bands 0 to 3 when STATUS.copy_pending read 0: %s",
                 symbols_taken_text());
        check_port_open("write in the core reset", in_reset_until, copied_at);
        wait_output(20000.0);
        expect_drops("write in the core reset", '{0, 0, 0, 0});
        check_output("qpsk64 after a write in the core reset");
        check_counters(1'b1);
    endtask

    // A core reset offset hclk cycles after a write whose copy enables the
    // band. A copy cut by the reset is repeated after it, and the port opens
    // only after the repeated copy.
    task automatic core_reset_in_copy(input int offset, input int cycles = 16);
        realtime in_reset_until;
        realtime copied_at;
        logic [31:0] unused;
        int response;
        int mask;
        string what;
        what = $sformatf("core reset of %0d cycles %0d hclk cycles into a write and its copy", cycles, offset);
        $display("%s", what);
        wait_configured();
        load_case("restart");
        mask = case_band_enable();
        configure(offset == 0 && cycles == 16 ? 0 : info(INFO_CONFIG) - config_writes(), info(INFO_CONFIG));
        write_register(BAND_ENABLE, 32'h0);
        wait_configured();
        fork
            begin
                @(posedge hclk);
                #(u_ahb.DRIVE_NS);
                u_ahb.transfer_now(1'b1, BAND_ENABLE, 32'(mask), unused, response);
                check(response == OKAY, $sformatf("%s: write ended %s", what, u_ahb.response_name(response)));
            end
            begin
                @(posedge hclk);
                repeat (offset) @(posedge hclk);
                core_reset_with_source("restart", cycles, 0.21);
            end
        join
        follow_copy(in_reset_until, copied_at);
        check_port_open(what, in_reset_until, copied_at);
        wait_output(20000.0);
        expect_drops(what, '{0, 0, 0, 0});
        check_output(what);
    endtask

    // A core reset of the minimum length offset hclk cycles after a write
    // whose copy disables the band, and a write that enables it again in the
    // first hclk cycle after rst_core_n rises, while the core is still in
    // reset. The reset starts once the first write has ended, since no
    // access may then be in flight, and the port must open only on a copy
    // that carries the second write.
    task automatic short_reset_in_copy(input int offset);
        realtime in_reset_until;
        realtime copied_at;
        realtime second_end;
        logic [31:0] unused;
        int first_response;
        int second_response;
        int mask;
        string what;
        what = $sformatf("core reset of 4 cycles %0d hclk cycles into a write and its copy", offset);
        $display("%s", what);
        wait_configured();
        load_case("restart");
        mask = case_band_enable();
        configure(info(INFO_CONFIG) - config_writes(), info(INFO_CONFIG));
        wait_configured();
        fork
            begin
                @(posedge hclk);
                #(u_ahb.DRIVE_NS);
                u_ahb.transfer_now(1'b1, BAND_ENABLE, 32'h0, unused, first_response);
            end
            begin
                @(posedge hclk);
                repeat (offset) @(posedge hclk);
                fork
                    core_reset_with_source("restart", CORE_RESET_CYCLES, 0.21);
                    begin
                        wait (!rst_core_n);
                        wait (rst_core_n);
                        @(posedge hclk);
                        #(u_ahb.DRIVE_NS);
                        u_ahb.transfer_now(1'b1, BAND_ENABLE, 32'(mask), unused, second_response);
                        second_end = $realtime;
                    end
                join
            end
        join
        check(first_response == OKAY && second_response == OKAY,
              $sformatf("%s: writes ended %s and %s", what, u_ahb.response_name(first_response),
                        u_ahb.response_name(second_response)));

        // No copy starts while a register write is in its data phase, so a
        // copy that carries the second write starts after it has ended.
        follow_copy(in_reset_until, copied_at);
        check_port_open(what, (second_end > in_reset_until) ? second_end : in_reset_until, copied_at);
        wait_output(20000.0);
        expect_drops(what, '{0, 0, 0, 0});
        check_output(what);
    endtask

    // A first copy with every band disabled opens the port, and every symbol
    // is dropped and counted.
    task automatic disabled_copy();
        realtime in_reset_until;
        realtime copied_at;
        int sent [4];
        int mask;
        $display("first copy with every band disabled");
        wait_configured();
        load_case("restart");
        mask = case_band_enable();
        fork
            core_reset_with_source("restart", 200, 0.3);
            begin
                repeat (6) @(posedge hclk);
                expect_register(STATUS, 32'h3, 32'h3);
                write_register(BAND_ENABLE, 32'h0);
            end
        join
        follow_copy(in_reset_until, copied_at);
        check_port_open("disabled copy", in_reset_until, copied_at);
        wait_source_at(u_source.length, 20000.0);
        wait_quiet(64, 10000.0);
        check(!u_monitor.started, "disabled copy: dac_valid high with every band disabled");
        sent = u_source.band_sent;
        expect_drops("disabled copy", sent);
        check(sent[1] > 0, "disabled copy: no symbol taken");
        write_register(BAND_ENABLE, 32'(mask));
        play_case("restart", 30000.0, 1'b0);
    endtask

endmodule
