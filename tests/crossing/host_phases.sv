// ============================================================================
// host_phases.sv : host traffic against payload at walking hclk phases
// ============================================================================

`timescale 1ns/1fs

module host_phases;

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

    localparam int OKAY = 0;

    localparam int CORE_WAIT_LIMIT  = 32;
    localparam int EARLY_WAIT_LIMIT = 48;
    localparam int EARLY_CYCLES     = 16;
    localparam int WRITE_WAIT_LIMIT = 8;

    // Table entries of band 3, which the case leaves unused
    localparam int FREE_FIRST = 1536;
    localparam int FREE_COUNT = 512;

    localparam logic [4:0] LEVEL = 5'd9;

    // ========================================================================
    // Settings
    // ========================================================================

    real   core_period   = 0.8;
    real   hclk_period   = 4.0;
    real   hclk_start    = 1.337;
    string case_name     = "traffic";
    string coverage_path = "";
    bit    late          = 1'b0;
    int    seed          = 1;

    localparam real BIN_NS = 0.010;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clk_core = 1'b0;
    logic hclk     = 1'b0;

    initial begin
        forever begin
            #(core_period / 2.0) clk_core = 1'b1;
            #(core_period / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        #(hclk_start);
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    longint core_cycle         = 0;
    longint hclk_cycle         = 0;
    longint core_release_cycle = 0;

    always @(posedge clk_core)
        core_cycle++;

    always @(posedge hclk)
        hclk_cycle++;

    // Offset of a moment from the last clk_core rising edge, which falls at
    // half a period and every period after it
    function automatic real core_phase(input realtime moment);
        real offset;
        offset = moment - core_period / 2.0;
        return offset - $floor(offset / core_period) * core_period;
    endfunction

    // ========================================================================
    // Design and bench components
    // ========================================================================

    logic        rst_core_n = 1'b0;
    logic        hresetn    = 1'b0;

    logic [7:0]  pl_data;
    logic [1:0]  pl_band;
    logic        pl_sos;
    logic        pl_valid;
    logic        pl_ready;
    logic [63:0] symbols_sent;

    logic [7:0]  dac_sample0;
    logic [7:0]  dac_sample1;
    logic        dac_valid;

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
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (),
        .pl_data       (pl_data),
        .pl_band       (pl_band),
        .pl_sos        (pl_sos),
        .pl_valid      (pl_valid),
        .pl_ready      (pl_ready),
        .dac_sample0   (dac_sample0),
        .dac_sample1   (dac_sample1),
        .dac_valid     (dac_valid),
        .dac_strobe    (3'd0),
        .dac_level     (LEVEL),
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

    // ========================================================================
    // Late first stages
    // ========================================================================

    // With +late every synchronizer of the crossing takes a change of its
    // input one receiving edge late, as a metastable first stage that
    // settles to the old value would.
    `define LATE_FIRST_STAGE(held, sync)                                    \
        bit held = 1'b0;                                                    \
        always @(posedge sync.clk) begin                                    \
            if (held) begin                                                 \
                held = 1'b0;                                                \
            end else if (late && sync.reset === 1'b0                        \
                         && sync.d !== sync.first_stage) begin              \
                logic previous;                                             \
                previous = sync.first_stage;                                \
                held     = 1'b1;                                            \
                #(0.001);                                                   \
                force sync.first_stage = previous;                          \
                @(negedge sync.clk);                                        \
                release sync.first_stage;                                   \
            end                                                             \
        end

    `LATE_FIRST_STAGE(core_reset_held, dut.u_ahb_regs.u_core_reset_sync)
    `LATE_FIRST_STAGE(ack_held, dut.u_ahb_regs.u_ack_sync)
    `LATE_FIRST_STAGE(request_held, dut.u_core_port.u_request_sync)

    // ========================================================================
    // Verdict
    // ========================================================================

    int    failures      = 0;
    int    rule_faults   = 0;
    string first_failure = "";

    // Crossing rules and the other checks are counted apart, and the first
    // ten of each are printed.
    function automatic void check(input bit ok, input string what, input bit rule = 1'b0);
        if (!ok) begin
            failures++;
            if (rule)
                rule_faults++;
            if ((rule ? rule_faults : failures - rule_faults) <= 10)
                $display("check failed at %0.3f ns: %s", $realtime, what);
            if (failures == 1)
                first_failure = what;
        end
    endfunction

    // ========================================================================
    // Crossing rules
    // ========================================================================

    // Edges are counted in the active region and the crossing signals
    // change in the NBA region, so an edge in the time step of a change is
    // counted before the change and never as one that took it.
    longint  hclk_edges     = 0;
    longint  div4_edges     = 0;
    realtime last_div4_time = 0;

    always @(posedge hclk)
        hclk_edges++;

    always @(posedge dut.clk_div4) begin
        div4_edges++;
        last_div4_time = $realtime;
    end

    bit     crossing_armed = 1'b0;
    bit     flowing        = 1'b0;
    bit     request_open   = 1'b0;
    bit     ack_open       = 1'b0;
    bit     release_open   = 1'b0;
    bit     ack_low_known  = 1'b0;
    longint request_div4   = 0;
    longint ack_hclk       = 0;
    longint release_div4   = 0;
    longint ack_low_hclk   = 0;

    // Receiving edges from each change to the answer, by rule
    localparam int RULES = 4;
    string rule_name [RULES] = '{"req rise to start", "ack rise to req fall", "req fall to ack fall",
                                 "ack fall to next req"};
    int    rule_least [RULES] = '{3, 3, 3, 3};
    int    rule_most  [RULES] = '{4, 4, 4, 0};
    int    rule_edges [RULES][int];

    function automatic void rule_seen(input int rule, input longint edges);
        int count;
        count = int'(edges);
        if (!rule_edges[rule].exists(count))
            rule_edges[rule][count] = 0;
        rule_edges[rule][count]++;
        check(count >= rule_least[rule] && (rule_most[rule] == 0 || count <= rule_most[rule]),
              $sformatf("crossing rule %s: %0d receiving edges", rule_name[rule], count), 1'b1);
    endfunction

    always @(posedge dut.cross_req) begin
        if (crossing_armed) begin
            if (ack_low_known)
                rule_seen(3, hclk_edges - ack_low_hclk);
            check(!request_open && !ack_open && !release_open, "req raised with a handshake in progress", 1'b1);
            request_open = 1'b1;
            request_div4 = div4_edges;
            cover_request($realtime);
        end
    end

    always @(posedge dut.cross_ack or posedge dut.tbl_request) begin
        if (crossing_armed && request_open) begin
            rule_seen(0, div4_edges - request_div4);
            request_open = 1'b0;
        end
    end

    always @(posedge dut.cross_ack) begin
        if (crossing_armed) begin
            check(dut.cross_req === 1'b1, "ack raised without req", 1'b1);
            ack_open = 1'b1;
            ack_hclk = hclk_edges;
            cover_acknowledge($realtime);
        end
    end

    always @(negedge dut.cross_req) begin
        if (crossing_armed) begin
            check(ack_open, "req lowered without ack", 1'b1);
            if (ack_open)
                rule_seen(1, hclk_edges - ack_hclk);
            ack_open     = 1'b0;
            release_open = 1'b1;
            release_div4 = div4_edges;
            cover_request($realtime);
        end
    end

    always @(negedge dut.cross_ack) begin
        if (crossing_armed) begin
            if (release_open)
                rule_seen(2, div4_edges - release_div4);
            release_open  = 1'b0;
            ack_low_known = 1'b1;
            ack_low_hclk  = hclk_edges;
            cover_acknowledge($realtime);
        end
    end

    // The held request changes only at an hclk edge before which req was
    // low, and the read data only at a div4 edge before which ack was low.
    logic request_before = 1'b0;
    logic ack_before     = 1'b0;

    always @(negedge dut.clk_div4)
        ack_before = dut.cross_ack;

    wire [277:0] held_request = {dut.cross_operation, dut.cross_address, dut.cross_write_data,
                                 dut.image_band_enable, dut.image_band_size, dut.image_band_cp,
                                 dut.image_band_threshold, dut.image_band_margin, dut.image_frame_length,
                                 dut.image_final_clip, dut.image_threshold_step, dut.image_threshold_min,
                                 dut.image_loop_enable};

    always @(held_request)
        if (crossing_armed)
            check(request_before !== 1'b1, "held request changed while req was high", 1'b1);

    always @(dut.cross_read_data)
        if (crossing_armed)
            check(ack_before !== 1'b1, "read data changed while ack was high", 1'b1);

    // Copies, counted by their held operation half an hclk cycle after req
    int copies = 0;

    always @(negedge hclk) begin
        if (crossing_armed && flowing && request_before !== 1'b1 && dut.cross_req === 1'b1
            && dut.cross_operation == 2'd0)
            copies++;
        request_before = dut.cross_req;
    end

    // ========================================================================
    // Phase coverage
    // ========================================================================

    // Offsets in 10 ps bins, while payload flows: every hclk edge against
    // clk_core, every change of req against clk_core and the div4 edges, and
    // the hclk edge that first samples each change of ack against clk_core
    // and against the change.
    int core_bins;
    int div4_bins;
    int delay_bins;
    int hclk_core_hits    [];
    int request_core_hits [];
    int request_div4_hits [];
    int ack_core_hits     [];
    int ack_delay_hits    [];

    bit      capture_open = 1'b0;
    realtime capture_from = 0;

    function automatic void hit(ref int hits [], input real offset);
        int bin;
        bin = int'($floor(offset / BIN_NS));
        if (bin >= 0 && bin < hits.size())
            hits[bin]++;
    endfunction

    always @(posedge hclk) begin
        if (flowing) begin
            hit(hclk_core_hits, core_phase($realtime));
            if (capture_open) begin
                hit(ack_core_hits, core_phase($realtime));
                hit(ack_delay_hits, $realtime - capture_from);
            end
        end
        capture_open = 1'b0;
    end

    function automatic void cover_request(input realtime moment);
        if (flowing) begin
            hit(request_core_hits, core_phase(moment));
            hit(request_div4_hits, moment - last_div4_time);
        end
    endfunction

    function automatic void cover_acknowledge(input realtime moment);
        capture_open = 1'b1;
        capture_from = moment;
    endfunction

    function automatic int bins_hit(ref int hits []);
        int count;
        count = 0;
        foreach (hits[i])
            if (hits[i] > 0)
                count++;
        return count;
    endfunction

    function automatic int events_in(ref int hits []);
        int count;
        count = 0;
        foreach (hits[i])
            count += hits[i];
        return count;
    endfunction

    task automatic write_coverage();
        int file;
        file = $fopen(coverage_path, "w");
        if (file == 0) begin
            check(1'b0, $sformatf("cannot write %s", coverage_path));
            return;
        end
        $fdisplay(file, "set\tbin_ps\tevents");
        foreach (hclk_core_hits[i])
            $fdisplay(file, "hclk_core\t%0d\t%0d", 10 * i, hclk_core_hits[i]);
        foreach (request_core_hits[i])
            $fdisplay(file, "request_core\t%0d\t%0d", 10 * i, request_core_hits[i]);
        foreach (request_div4_hits[i])
            $fdisplay(file, "request_div4\t%0d\t%0d", 10 * i, request_div4_hits[i]);
        foreach (ack_core_hits[i])
            $fdisplay(file, "ack_core\t%0d\t%0d", 10 * i, ack_core_hits[i]);
        foreach (ack_delay_hits[i])
            $fdisplay(file, "ack_delay\t%0d\t%0d", 10 * i, ack_delay_hits[i]);
        $fclose(file);
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    longint ahb_release_cycle = 0;

    int register_writes = 0;
    int register_reads  = 0;
    int table_writes    = 0;
    int table_reads     = 0;
    int status_reads    = 0;

    function automatic void count_access(input logic [15:0] address, input bit write_access);
        if (!flowing)
            return;
        if (address >= TABLE) begin
            if (write_access)
                table_writes++;
            else
                table_reads++;
        end else if (address >= THRESHOLD_NOW) begin
            status_reads++;
        end else if (write_access) begin
            register_writes++;
        end else begin
            register_reads++;
        end
    endfunction

    function automatic int core_wait_limit();
        return (hclk_cycle - ahb_release_cycle < EARLY_CYCLES) ? EARLY_WAIT_LIMIT : CORE_WAIT_LIMIT;
    endfunction

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        int response;
        int limit;
        limit = core_wait_limit();
        u_ahb.write(address, value, response);
        count_access(address, 1'b1);
        check(response == OKAY, $sformatf("write of %h to %h ended %s", value, address,
                                          u_ahb.response_name(response)));
        if (address < THRESHOLD_NOW)
            check(u_ahb.last_waits <= WRITE_WAIT_LIMIT,
                  $sformatf("register write to %h took %0d wait states", address, u_ahb.last_waits));
        else
            check(u_ahb.last_waits <= limit,
                  $sformatf("core-side write to %h took %0d wait states", address, u_ahb.last_waits));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        int response;
        int limit;
        limit = core_wait_limit();
        u_ahb.read(address, value, response);
        count_access(address, 1'b0);
        check(response == OKAY, $sformatf("read of %h ended %s", address, u_ahb.response_name(response)));
        if (address < THRESHOLD_NOW)
            check(u_ahb.last_waits == 1,
                  $sformatf("register read of %h took %0d wait states", address, u_ahb.last_waits));
        else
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

    // ========================================================================
    // Register model
    // ========================================================================

    logic [31:0] register_value [logic [15:0]];
    logic [31:0] entry_value    [int];
    int          written_entries [$];

    function automatic logic [31:0] field_mask(input logic [15:0] address);
        if (address >= BAND_CONFIG) begin
            case (address[3:0])
                4'h0:    return 32'h0000_7F03;
                4'h4:    return 32'h0000_7FFF;
                default: return 32'h00FF_FFFF;
            endcase
        end
        case (address)
            CTRL:           return 32'h0000_0001;
            BAND_ENABLE:    return 32'h0000_000F;
            FRAME_LENGTH:   return 32'h0000_FFFF;
            FINAL_CLIP:     return 32'h0000_1FFF;
            THRESHOLD_STEP: return 32'h0000_00FF;
            default:        return 32'h0000_7FFF;
        endcase
    endfunction

    function automatic void reset_registers();
        register_value[CTRL]           = 32'd0;
        register_value[BAND_ENABLE]    = 32'd0;
        register_value[FRAME_LENGTH]   = 32'd1024;
        register_value[FINAL_CLIP]     = 32'd8191;
        register_value[THRESHOLD_STEP] = 32'd16;
        register_value[THRESHOLD_MIN]  = 32'd256;
        for (int band = 0; band < 4; band++) begin
            register_value[BAND_CONFIG + 16'(16 * band)]    = 32'h3;
            register_value[BAND_THRESHOLD + 16'(16 * band)] = 32'h7FFF;
            register_value[BAND_MARGIN + 16'(16 * band)]    = 32'h0;
        end
    endfunction

    task automatic model_write(input logic [15:0] address, input logic [31:0] value);
        write_register(address, value);
        if (address >= TABLE)
            entry_value[int'((address - TABLE) >> 2)] = value & 32'h0FFF;
        else
            register_value[address] = value & field_mask(address);
    endtask

    // Registers that the case leaves unused with the loop off (the loop
    // settings, every margin and bands 2 and 3), and those that it uses,
    // which are only written again with their own values
    logic [15:0] free_registers [$] = '{THRESHOLD_STEP, THRESHOLD_MIN,
                                         BAND_MARGIN, BAND_MARGIN + 16'h10,
                                         BAND_CONFIG + 16'h20, BAND_THRESHOLD + 16'h20, BAND_MARGIN + 16'h20,
                                         BAND_CONFIG + 16'h30, BAND_THRESHOLD + 16'h30, BAND_MARGIN + 16'h30};
    logic [15:0] used_registers [$] = '{CTRL, BAND_ENABLE, FRAME_LENGTH, FINAL_CLIP,
                                         BAND_CONFIG, BAND_THRESHOLD, BAND_CONFIG + 16'h10,
                                         BAND_THRESHOLD + 16'h10};

    // ========================================================================
    // Case
    // ========================================================================

    localparam int INFO_REGS    = 0;
    localparam int INFO_PAYLOAD = 1;
    localparam int INFO_EXPECT  = 2;
    localparam int INFO_DROPS   = 9;
    localparam int INFO_SHORT   = 13;
    localparam int INFO_LONG    = 17;
    localparam int INFO_CONFIG  = 29;
    localparam int INFO_WORDS   = 64;

    logic [47:0] case_regs [0:4095];
    logic [31:0] case_info [0:INFO_WORDS-1];
    int          case_entries [$];

    function automatic int info(input int index);
        return int'(case_info[index]);
    endfunction

    task automatic load_case();
        string prefix;
        prefix = {"tests/cases/", case_name};
        for (int i = 0; i < INFO_WORDS; i++)
            case_info[i] = 32'hFFFF_FFFF;
        for (int i = 0; i < 4096; i++)
            case_regs[i] = '0;
        $readmemh({prefix, ".info"}, case_info);
        $readmemh({prefix, ".regs"}, case_regs);
        check(case_info[INFO_REGS] != 32'hFFFF_FFFF, $sformatf("case %s has no info", case_name));
        u_source.load({prefix, ".payload"}, info(INFO_PAYLOAD));
        u_monitor.load({prefix, ".expect"}, info(INFO_EXPECT));
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    // A generator of its own keeps the traffic the same in every simulator.
    int unsigned random_state = 1;

    function automatic int unsigned next_random();
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return random_state;
    endfunction

    function automatic int pick(input int count);
        return int'((next_random() >> 8) % count);
    endfunction

    int frame_count_seen = 0;

    task automatic host_step();
        logic [31:0] value;
        logic [15:0] address;
        int band;
        int index;
        case (pick(12))
            0, 1: begin
                index = FREE_FIRST + pick(FREE_COUNT);
                model_write(TABLE + 16'(4 * index), next_random());
                written_entries.push_back(index);
            end
            2: begin
                if (written_entries.size() > 0) begin
                    index = written_entries[pick(written_entries.size())];
                    expect_register(TABLE + 16'(4 * index), entry_value[index]);
                end
            end
            3: begin
                index = case_entries[pick(case_entries.size())];
                expect_register(TABLE + 16'(4 * index), entry_value[index]);
            end
            4: begin
                address = free_registers[pick(free_registers.size())];
                model_write(address, next_random());
                expect_register(address, register_value[address]);
            end
            5: begin
                address = used_registers[pick(used_registers.size())];
                model_write(address, register_value[address]);
            end
            6, 7: begin
                band = pick(4);
                expect_register(THRESHOLD_NOW + 16'(16 * band), register_value[BAND_THRESHOLD + 16'(16 * band)]);
            end
            8: begin
                band = pick(4);
                expect_register(DROPS + 16'(16 * band), 32'(info(INFO_DROPS + band)));
                expect_register(UNDERRUNS + 16'(16 * band), 32'h0);
                expect_register(PAYLOAD_ERRORS + 16'(16 * band),
                                {16'h0, 8'(info(INFO_LONG + band)), 8'(info(INFO_SHORT + band))});
            end
            9: begin
                read_register(FRAME_COUNT, value);
                check(int'(value) >= frame_count_seen,
                      $sformatf("FRAME_COUNT %0d after %0d", value, frame_count_seen));
                frame_count_seen = int'(value);
                expect_register(CONVERTER, {19'h0, LEVEL, 3'h0, LEVEL});
            end
            10: begin
                expect_register(STATUS, 32'h0, 32'h1);
                expect_register(ID, ID_VALUE);
            end
            default: begin
                address = pick(2) == 0 ? free_registers[pick(free_registers.size())]
                                       : used_registers[pick(used_registers.size())];
                expect_register(address, register_value[address]);
            end
        endcase
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        real step;
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("hclk_ns=%f", hclk_period));
        void'($value$plusargs("hclk_start_ns=%f", hclk_start));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("coverage=%s", coverage_path));
        void'($value$plusargs("seed=%d", seed));
        late         = $test$plusargs("late");
        random_state = seed;

        core_bins  = int'($ceil(core_period / BIN_NS - 1e-6));
        div4_bins  = int'($ceil(4.0 * core_period / BIN_NS - 1e-6));
        delay_bins = int'($ceil(hclk_period / BIN_NS - 1e-6));
        hclk_core_hits    = new[core_bins];
        request_core_hits = new[core_bins];
        request_div4_hits = new[div4_bins];
        ack_core_hits     = new[core_bins];
        ack_delay_hits    = new[delay_bins];

        step = hclk_period - $floor(hclk_period / core_period + 0.5) * core_period;
        $display("core period %0.6f ns, hclk period %0.4f ns from %0.3f ns, phase step %0.1f ps, %s first stages",
                 core_period, hclk_period, hclk_start, 1000.0 * step, late ? "late" : "plain");

        // Both resets from power-up
        repeat (20) @(posedge hclk);
        #(u_ahb.DRIVE_NS);
        hresetn = 1'b1;
        ahb_release_cycle = hclk_cycle;
        repeat (12) @(posedge clk_core);
        #(0.3);
        rst_core_n = 1'b1;
        @(posedge clk_core);
        #(0.1);
        core_release_cycle = core_cycle;
        reset_registers();
        wait_configured();
        crossing_armed = 1'b1;

        // Configuration of the case, table first
        load_case();
        for (int i = 0; i < info(INFO_CONFIG); i++) begin
            if (case_regs[i][47:32] >= TABLE)
                case_entries.push_back(int'((case_regs[i][47:32] - TABLE) >> 2));
            model_write(case_regs[i][47:32], case_regs[i][31:0]);
        end
        wait_configured();

        // Stream in a fixed core phase after the release, with the host busy
        // until the last expected pair
        u_monitor.arm(0, 0);
        u_source.stop_at = u_source.length;
        do begin
            @(posedge clk_core);
            #(0.1);
        end while ((core_cycle - core_release_cycle) % 4 != 0);
        u_source.start();
        while (!u_monitor.started)
            @(posedge clk_core);
        flowing = 1'b1;
        while (!u_monitor.done() && $realtime < 400000.0)
            host_step();
        flowing = 1'b0;

        // Results of the stream, then every entry and register written
        check(u_monitor.done(), $sformatf("%0d of %0d pairs seen", u_monitor.index, u_monitor.expected_length));
        check(u_monitor.mismatches == 0,
              $sformatf("%0d mismatches in %0d pairs, first at pair %0d (%0.3f ns)", u_monitor.mismatches,
                        u_monitor.compared, u_monitor.first_index, u_monitor.first_time));
        check(u_monitor.gaps == 0, $sformatf("dac_valid low in %0d cycles of the stream", u_monitor.gaps));
        wait_configured();
        foreach (entry_value[index])
            if (index >= FREE_FIRST)
                expect_register(TABLE + 16'(4 * index), entry_value[index]);
        foreach (free_registers[i])
            expect_register(free_registers[i], register_value[free_registers[i]]);
        for (int band = 0; band < 4; band++)
            expect_register(THRESHOLD_NOW + 16'(16 * band), register_value[BAND_THRESHOLD + 16'(16 * band)]);

        // Report
        $display("stream %0d pairs exact of %0d, %0d mismatches", u_monitor.compared - u_monitor.mismatches,
                 u_monitor.expected_length, u_monitor.mismatches);
        $display("traffic while payload flowed: %0d register writes, %0d register reads, %0d table writes, %0d table reads, %0d status reads, %0d copies",
                 register_writes, register_reads, table_writes, table_reads, status_reads, copies);
        $display("longest data phase %0d wait states", u_ahb.longest_wait);
        for (int rule = 0; rule < RULES; rule++) begin
            string text;
            text = "";
            foreach (rule_edges[rule][edges])
                text = {text, $sformatf(" %0d edges x%0d", edges, rule_edges[rule][edges])};
            $display("rule %s:%s", rule_name[rule], text);
        end
        $display("coverage hclk_core %0d of %0d bins, %0d edges", bins_hit(hclk_core_hits), core_bins,
                 events_in(hclk_core_hits));
        $display("coverage request_core %0d of %0d bins, %0d changes", bins_hit(request_core_hits), core_bins,
                 events_in(request_core_hits));
        $display("coverage request_div4 %0d of %0d bins, %0d changes", bins_hit(request_div4_hits), div4_bins,
                 events_in(request_div4_hits));
        $display("coverage ack_core %0d of %0d bins, %0d changes", bins_hit(ack_core_hits), core_bins,
                 events_in(ack_core_hits));
        $display("coverage ack_delay %0d of %0d bins, %0d changes", bins_hit(ack_delay_hits), delay_bins,
                 events_in(ack_delay_hits));
        if (coverage_path != "")
            write_coverage();
        check(u_ahb.protocol_count == 0, "ERROR response without its first cycle");
        $display("HOST PHASES crossing faults %0d, other checks %0d", rule_faults, failures - rule_faults);

        if (failures == 0) begin
            $display("HOST PHASES PASS");
        end else begin
            $display("HOST PHASES FAIL: %0d checks, first: %s", failures, first_failure);
            $error("%0d checks failed", failures);
        end
        $finish;
    end

    initial begin
        #(500000.0);
        $display("HOST PHASES FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
