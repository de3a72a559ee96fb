// ============================================================================
// tb_control.sv : testbench of clocks, resets and configuration port
// ============================================================================

`timescale 1ps / 1ps

module tb_control;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    localparam int CORE_HALF_PS   = 470;
    localparam int HCLK_HALF_PS   = 2000;
    localparam int CORE_RESET_PS  = 12000;
    localparam int ACCESS_LIMIT   = 64;

    logic clk_core   = 1'b0;
    logic hclk       = 1'b0;
    logic rst_core_n = 1'b0;
    logic hresetn    = 1'b0;
    logic test_mode  = 1'b0;
    logic scan_en    = 1'b0;
    logic scan_clk   = 1'b0;

    int unsigned seed;
    int          hclk_offset;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        hclk_offset = $urandom_range(1, 3999);
    end

    always #(CORE_HALF_PS) clk_core = !clk_core;

    initial begin
        #(hclk_offset);
        forever #(HCLK_HALF_PS) hclk = !hclk;
    end

    event core_reset_event;

    initial begin
        forever begin
            @(core_reset_event);
            rst_core_n = 1'b0;
            #(CORE_RESET_PS);
            rst_core_n = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic       core_root;
    logic       hclk_root;
    logic       clk_div2;
    logic       clk_div4;
    logic       reset_divider;
    logic       reset_core;
    logic       reset_div2;
    logic       reset_div4;
    logic [1:0] core_phase;
    logic       div2_first;

    dmx_clock_mux u_core_mux (
        .functional_clk (clk_core),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (core_root)
    );

    dmx_clock_mux u_hclk_mux (
        .functional_clk (hclk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (hclk_root)
    );

    dmx_reset_sync u_reset_sync (
        .clk   (core_root),
        .rst_n (rst_core_n),
        .reset (reset_divider)
    );

    dmx_clock_gen u_clock_gen (
        .clk_core   (core_root),
        .reset      (reset_divider),
        .test_mode  (test_mode),
        .clk_div2   (clk_div2),
        .clk_div4   (clk_div4),
        .core_phase (core_phase),
        .div2_first (div2_first)
    );

    dmx_reset_control u_reset_control (
        .clk           (core_root),
        .reset_divider (reset_divider),
        .core_phase    (core_phase),
        .reset_core    (reset_core),
        .reset_div2    (reset_div2),
        .reset_div4    (reset_div4)
    );

    logic        ahb_hsel   = 1'b0;
    logic [15:0] ahb_haddr  = 16'd0;
    logic [1:0]  ahb_htrans = 2'd0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    logic        cross_req;
    logic        cross_ack;
    logic [1:0]  cross_operation;
    logic [10:0] cross_address;
    logic [15:0] cross_write_data;
    logic [23:0] cross_read_data;

    logic [3:0]  image_band_enable;
    logic [7:0]  image_band_size;
    logic [27:0] image_band_cp;
    logic [59:0] image_band_threshold;
    logic [95:0] image_band_margin;
    logic [15:0] image_frame_length;
    logic [12:0] image_final_clip;
    logic [7:0]  image_threshold_step;
    logic [14:0] image_threshold_min;
    logic        image_loop_enable;

    logic [3:0]  cfg_band_enable;
    logic [7:0]  cfg_band_size;
    logic [27:0] cfg_band_cp;
    logic [59:0] cfg_band_threshold;
    logic [95:0] cfg_band_margin;
    logic [15:0] cfg_frame_length;
    logic [12:0] cfg_final_clip;
    logic [7:0]  cfg_threshold_step;
    logic [14:0] cfg_threshold_min;
    logic        cfg_loop_enable;

    logic        tbl_request;
    logic        tbl_write;
    logic [10:0] tbl_index;
    logic [15:0] tbl_write_data;
    logic        tbl_done;
    logic [15:0] tbl_read_data;

    logic [59:0] st_threshold;
    logic [63:0] st_drops;
    logic [63:0] st_underruns;
    logic [31:0] st_short_errors;
    logic [31:0] st_long_errors;
    logic [15:0] st_frame_count;
    logic [4:0]  st_level_min;
    logic [4:0]  st_level_max;
    logic [7:0]  st_strobe_count;

    dmx_ahb_regs u_ahb_regs (
        .hclk                 (hclk_root),
        .hresetn              (hresetn),
        .scan_en              (scan_en),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hsize            (ahb_hsize),
        .ahb_hready           (ahb_hreadyout),
        .ahb_hwdata           (ahb_hwdata),
        .ahb_hrdata           (ahb_hrdata),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hresp            (ahb_hresp),
        .core_reset           (reset_div4),
        .cross_req            (cross_req),
        .cross_ack            (cross_ack),
        .cross_operation      (cross_operation),
        .cross_address        (cross_address),
        .cross_write_data     (cross_write_data),
        .cross_read_data      (cross_read_data),
        .image_band_enable    (image_band_enable),
        .image_band_size      (image_band_size),
        .image_band_cp        (image_band_cp),
        .image_band_threshold (image_band_threshold),
        .image_band_margin    (image_band_margin),
        .image_frame_length   (image_frame_length),
        .image_final_clip     (image_final_clip),
        .image_threshold_step (image_threshold_step),
        .image_threshold_min  (image_threshold_min),
        .image_loop_enable    (image_loop_enable)
    );

    dmx_core_port u_core_port (
        .clk                  (clk_div4),
        .reset                (reset_div4),
        .scan_en              (scan_en),
        .cross_req            (cross_req),
        .cross_ack            (cross_ack),
        .cross_operation      (cross_operation),
        .cross_address        (cross_address),
        .cross_write_data     (cross_write_data),
        .cross_read_data      (cross_read_data),
        .image_band_enable    (image_band_enable),
        .image_band_size      (image_band_size),
        .image_band_cp        (image_band_cp),
        .image_band_threshold (image_band_threshold),
        .image_band_margin    (image_band_margin),
        .image_frame_length   (image_frame_length),
        .image_final_clip     (image_final_clip),
        .image_threshold_step (image_threshold_step),
        .image_threshold_min  (image_threshold_min),
        .image_loop_enable    (image_loop_enable),
        .cfg_band_enable      (cfg_band_enable),
        .cfg_band_size        (cfg_band_size),
        .cfg_band_cp          (cfg_band_cp),
        .cfg_band_threshold   (cfg_band_threshold),
        .cfg_band_margin      (cfg_band_margin),
        .cfg_frame_length     (cfg_frame_length),
        .cfg_final_clip       (cfg_final_clip),
        .cfg_threshold_step   (cfg_threshold_step),
        .cfg_threshold_min    (cfg_threshold_min),
        .cfg_loop_enable      (cfg_loop_enable),
        .tbl_request          (tbl_request),
        .tbl_write            (tbl_write),
        .tbl_index            (tbl_index),
        .tbl_write_data       (tbl_write_data),
        .tbl_done             (tbl_done),
        .tbl_read_data        (tbl_read_data),
        .st_threshold         (st_threshold),
        .st_drops             (st_drops),
        .st_underruns         (st_underruns),
        .st_short_errors      (st_short_errors),
        .st_long_errors       (st_long_errors),
        .st_frame_count       (st_frame_count),
        .st_level_min         (st_level_min),
        .st_level_max         (st_level_max),
        .st_strobe_count      (st_strobe_count)
    );

    // ------------------------------------------------------------------------
    // Check counters
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Table and status responder
    // ------------------------------------------------------------------------

    logic [11:0] table_memory [2048];
    int          table_writes [2048];
    int          total_writes = 0;
    int          table_wait   = -1;
    int          request_age  = 0;
    logic        request_write;
    logic [10:0] request_index;
    logic [15:0] request_data;

    // Responds within 1 to 6 div4 cycles, as the mapper may.
    always @(posedge clk_div4) begin
        tbl_done <= 1'b0;
        if (reset_div4) begin
            table_wait  = -1;
            request_age = 0;
        end else if (tbl_request && !tbl_done) begin
            if (table_wait < 0) begin
                table_wait    = $urandom_range(0, 5);
                request_age   = 0;
                request_write = tbl_write;
                request_index = tbl_index;
                request_data  = tbl_write_data;
            end else begin
                check(tbl_write == request_write && tbl_index == request_index
                      && tbl_write_data == request_data, "table request changed while held");
            end
            request_age++;
            if (table_wait == 0) begin
                if (tbl_write) begin
                    table_memory[tbl_index] = tbl_write_data[11:0];
                    table_writes[tbl_index]++;
                    total_writes++;
                end
                tbl_read_data <= {4'd0, table_memory[tbl_index]};
                tbl_done      <= 1'b1;
                table_wait     = -1;
                check(request_age <= 6, "table request held over six cycles");
            end else begin
                table_wait--;
            end
        end
    end

    task automatic randomize_status();
        st_threshold    = {$urandom, $urandom} & 60'hfff_ffff_ffff_ffff;
        st_drops        = {$urandom, $urandom};
        st_underruns    = {$urandom, $urandom};
        st_short_errors = $urandom;
        st_long_errors  = $urandom;
        st_frame_count  = 16'($urandom);
        st_level_min    = 5'($urandom);
        st_level_max    = 5'($urandom);
        st_strobe_count = 8'($urandom);
    endtask

    function automatic logic [31:0] expected_status(input int word);
        int band;
        band = word / 4;
        if (word == 16) begin
            return {16'd0, st_frame_count};
        end else if (word == 17) begin
            return {8'd0, st_strobe_count, 3'd0, st_level_max, 3'd0, st_level_min};
        end
        case (word % 4)
            0:       return {17'd0, st_threshold[15*band +: 15]};
            1:       return {16'd0, st_drops[16*band +: 16]};
            2:       return {16'd0, st_underruns[16*band +: 16]};
            default: return {16'd0, st_long_errors[8*band +: 8], st_short_errors[8*band +: 8]};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clock and reset monitors
    // ------------------------------------------------------------------------

    time last_core_rise = 0;
    time last_div2_rise = 0;
    time last_div4_rise = 0;
    bit  div4_seen_since_start = 1'b0;
    int  core_edges_since_release = 0;
    int  div2_edges_in_reset = 0;
    int  div4_edges_in_reset = 0;
    bit  divider_was_reset = 1'b0;

    always @(posedge core_root) begin
        last_core_rise = $time;
    end

    always @(negedge core_root) begin
        if (last_div2_rise > last_core_rise) begin
            check(1'b0, "div2 edge between core edges");
        end
        if (last_div4_rise > last_core_rise) begin
            check(1'b0, "div4 edge between core edges");
        end
    end

    // Gate enables are unknown until the first core edges after power-up.
    bit clocks_defined = 1'b0;

    always @(posedge core_root) begin
        if (reset_divider === 1'b1) begin
            clocks_defined <= 1'b1;
        end
    end

    always @(posedge clk_div2) begin
        if (clocks_defined) begin
            last_div2_rise = $time;
            check(core_root === 1'b1, "div2 edge without core edge");
            check(core_phase == 2'd1 || core_phase == 2'd3, "div2 edge at wrong phase");
            if (div4_seen_since_start) begin
                check(div2_first == (core_phase == 2'd1), "div2_first wrong");
            end
            if (reset_div2) begin
                div2_edges_in_reset++;
            end
        end
    end

    always @(posedge clk_div4) begin
        if (clocks_defined) begin
            last_div4_rise = $time;
            check(core_root === 1'b1, "div4 edge without core edge");
            check(core_phase == 2'd3, "div4 edge at wrong phase");
            div4_seen_since_start = 1'b1;
            if (reset_div4) begin
                div4_edges_in_reset++;
            end
        end
    end

    // Domain reset timing
    logic reset_divider_before;
    logic reset_div4_before;

    always @(posedge core_root) begin
        reset_divider_before = reset_divider;
        reset_div4_before    = reset_div4;
        #1;
        if (reset_divider_before && !reset_divider) begin
            core_edges_since_release = 0;
        end else begin
            core_edges_since_release++;
        end
        if (reset_divider_before !== 1'b1 && reset_divider === 1'b1) begin
            divider_was_reset   = 1'b1;
            div2_edges_in_reset = 0;
            div4_edges_in_reset = 0;
        end
        if (reset_divider_before && !reset_divider) begin
            div4_seen_since_start = 1'b0;
        end
        check(!clocks_defined || (reset_core === reset_div2 && reset_core === reset_div4), "domain resets differ");
        if (reset_divider_before === 1'b1 && reset_divider === 1'b1) begin
            check(reset_div4 === 1'b1, "domain reset not asserted one cycle after the synchronizer");
        end
        if (reset_div4_before && !reset_div4 && divider_was_reset) begin
            check(core_edges_since_release == 8, "domain reset release not eight cycles after the synchronizer");
            check(core_phase == 2'd0, "domain reset release away from a div4 edge");
            check(div4_edges_in_reset >= 2, "div4 domain saw fewer than two edges in reset");
            check(div2_edges_in_reset >= 4, "div2 domain saw fewer than four edges in reset");
            check(shadows_at_reset(), "shadows not at reset values at the core reset release");
            check(!cross_ack && !tbl_request, "core port not idle at the core reset release");
        end
    end

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------

    logic        queue_write [$];
    logic [15:0] queue_address [$];
    logic [2:0]  queue_size [$];
    logic [31:0] queue_data [$];
    int          queue_gap [$];

    bit          result_error [$];
    logic [31:0] result_data [$];
    int          result_waits [$];
    bit          result_error_shape [$];
    int          sequence_cycles;
    int          longest_core_wait = 0;

    task automatic queue_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input logic [2:0] size = 3'd2, input int gap = 0);
        queue_gap.push_back(gap);
        queue_write.push_back(write);
        queue_address.push_back(address);
        queue_size.push_back(size);
        queue_data.push_back(data);
    endtask

    // Runs the queued transfers back to back, each after its gap of idle
    // cycles. Drives at falling hclk edges for the next rising edge; align
    // = 0 means the caller is already at a falling edge. A positive
    // abort_at asserts hresetn (hresetn_cycles) or rst_core_n at that
    // cycle; after hresetn the master stops as a reset master would.
    task automatic run_transfers(input int abort_at = -1, input bit abort_is_core = 1'b0,
                                 input int hresetn_cycles = 1, input bit align = 1'b1);
        int  count;
        int  gap;
        bit  abort_done;
        int  present;
        int  data_index;
        int  cycle;
        bit  error_first;
        bit  ready;
        bit  response;
        logic [31:0] read_data;

        count       = queue_address.size();
        present     = 0;
        data_index  = -1;
        cycle       = 0;
        error_first = 1'b0;
        abort_done  = 1'b0;
        gap         = (count > 0) ? queue_gap[0] : 0;
        if (align) begin
            @(negedge hclk);
        end
        result_error.delete();
        result_data.delete();
        result_waits.delete();
        result_error_shape.delete();
        for (int i = 0; i < count; i++) begin
            result_error.push_back(1'b0);
            result_data.push_back(32'd0);
            result_waits.push_back(0);
            result_error_shape.push_back(1'b1);
        end

        while ((present < count || data_index >= 0) && cycle < ACCESS_LIMIT * (count + 1)) begin
            ready     = ahb_hreadyout;
            response  = ahb_hresp;
            read_data = ahb_hrdata;

            if (cycle == abort_at) begin
                abort_done = 1'b1;
                if (abort_is_core) begin
                    -> core_reset_event;
                end else begin
                    hresetn    = 1'b0;
                    ahb_hsel   = 1'b0;
                    ahb_htrans = 2'd0;
                    repeat (hresetn_cycles) @(negedge hclk);
                    hresetn = 1'b1;
                    break;
                end
            end

            if (data_index >= 0) begin
                ahb_hwdata = queue_data[data_index];
                if (ready) begin
                    if (!response && queue_address[data_index] >= 16'h0100
                        && result_waits[data_index] > longest_core_wait) begin
                        longest_core_wait = result_waits[data_index];
                    end
                    result_error[data_index]       = response;
                    result_data[data_index]        = read_data;
                    result_error_shape[data_index] = !response || error_first;
                    data_index  = -1;
                    error_first = 1'b0;
                end else begin
                    result_waits[data_index]++;
                    if (response) begin
                        error_first = 1'b1;
                    end
                end
            end

            if (present < count && gap > 0) begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'd0;
                gap--;
            end else if (present < count) begin
                ahb_hsel   = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr  = queue_address[present];
                ahb_hwrite = queue_write[present];
                ahb_hsize  = queue_size[present];
                if (ready) begin
                    data_index = present;
                    present++;
                    if (present < count) begin
                        gap = queue_gap[present];
                    end
                end
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'd0;
            end

            @(negedge hclk);
            cycle++;
        end

        ahb_hsel   = 1'b0;
        ahb_htrans = 2'd0;
        sequence_cycles = cycle;

        // A sequence that ended early still gets its reset
        if (abort_at >= 0 && !abort_done) begin
            if (abort_is_core) begin
                -> core_reset_event;
            end else begin
                hresetn = 1'b0;
                repeat (hresetn_cycles) @(negedge hclk);
                hresetn = 1'b1;
            end
        end
        if (abort_at < 0 || abort_is_core) begin
            check(present == count && data_index < 0, "AHB sequence did not finish");
        end
        queue_write.delete();
        queue_address.delete();
        queue_size.delete();
        queue_data.delete();
        queue_gap.delete();
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
        queue_transfer(1'b1, address, data);
        run_transfers();
        error = result_error[0];
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
        queue_transfer(1'b0, address, 32'd0);
        run_transfers();
        data  = result_data[0];
        error = result_error[0];
    endtask

    // ------------------------------------------------------------------------
    // Register map of the hclk side
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID             = 16'h000;
    localparam logic [15:0] ADDR_CTRL           = 16'h004;
    localparam logic [15:0] ADDR_BAND_ENABLE    = 16'h008;
    localparam logic [15:0] ADDR_FRAME_LENGTH   = 16'h00C;
    localparam logic [15:0] ADDR_FINAL_CLIP     = 16'h010;
    localparam logic [15:0] ADDR_THRESHOLD_STEP = 16'h014;
    localparam logic [15:0] ADDR_THRESHOLD_MIN  = 16'h018;
    localparam logic [15:0] ADDR_STATUS         = 16'h01C;
    localparam logic [15:0] ADDR_TABLE          = 16'h2000;

    logic [15:0] config_address [22];
    logic [31:0] config_mask [22];
    logic [31:0] config_reset [22];
    logic [31:0] config_value [22];

    initial begin
        config_address[0] = ADDR_CTRL;           config_mask[0] = 32'h1;      config_reset[0] = 32'd0;
        config_address[1] = ADDR_BAND_ENABLE;    config_mask[1] = 32'hf;      config_reset[1] = 32'd0;
        config_address[2] = ADDR_FRAME_LENGTH;   config_mask[2] = 32'hffff;   config_reset[2] = 32'd1024;
        config_address[3] = ADDR_FINAL_CLIP;     config_mask[3] = 32'h1fff;   config_reset[3] = 32'd8191;
        config_address[4] = ADDR_THRESHOLD_STEP; config_mask[4] = 32'hff;     config_reset[4] = 32'd16;
        config_address[5] = ADDR_THRESHOLD_MIN;  config_mask[5] = 32'h7fff;   config_reset[5] = 32'd256;
        for (int band = 0; band < 4; band++) begin
            config_address[6 + 4*band] = 16'h020 + 16'(16 * band);
            config_mask[6 + 4*band]    = 32'h7f03;
            config_reset[6 + 4*band]   = 32'd3;
            config_address[7 + 4*band] = 16'h024 + 16'(16 * band);
            config_mask[7 + 4*band]    = 32'h7fff;
            config_reset[7 + 4*band]   = 32'h7fff;
            config_address[8 + 4*band] = 16'h028 + 16'(16 * band);
            config_mask[8 + 4*band]    = 32'hff_ffff;
            config_reset[8 + 4*band]   = 32'd0;
        end
        for (int i = 0; i < 22; i++) begin
            config_value[i] = config_reset[i];
        end
    end

    // Index 9, 13, 17 and 21 are unused slots of the band layout.
    function automatic bit config_used(input int i);
        return (i < 6) || ((i - 6) % 4 != 3);
    endfunction

    // Shadows the copy must produce from config_value
    function automatic bit shadows_match();
        bit match;
        match = (cfg_loop_enable    == config_value[0][0])
             && (cfg_band_enable    == config_value[1][3:0])
             && (cfg_frame_length   == config_value[2][15:0])
             && (cfg_final_clip     == config_value[3][12:0])
             && (cfg_threshold_step == config_value[4][7:0])
             && (cfg_threshold_min  == config_value[5][14:0]);
        for (int band = 0; band < 4; band++) begin
            match = match
                 && (cfg_band_size[2*band +: 2]        == config_value[6 + 4*band][1:0])
                 && (cfg_band_cp[7*band +: 7]          == config_value[6 + 4*band][14:8])
                 && (cfg_band_threshold[15*band +: 15] == config_value[7 + 4*band][14:0])
                 && (cfg_band_margin[24*band +: 24]    == config_value[8 + 4*band][23:0]);
        end
        return match;
    endfunction

    function automatic bit shadows_at_reset();
        return (cfg_loop_enable == 1'b0) && (cfg_band_enable == 4'd0) && (cfg_frame_length == 16'd1024)
            && (cfg_final_clip == 13'd8191) && (cfg_threshold_step == 8'd16) && (cfg_threshold_min == 15'd256)
            && (cfg_band_size == 8'hff) && (cfg_band_cp == 28'd0) && (cfg_band_threshold == {4{15'h7fff}})
            && (cfg_band_margin == 96'd0);
    endfunction

    task automatic reset_config_model();
        for (int i = 0; i < 22; i++) begin
            config_value[i] = config_reset[i];
        end
    endtask

    // Waits until STATUS shows no copy pending, then checks the shadows.
    task automatic wait_copy(input string context_name);
        logic [31:0] status;
        bit          error;
        int          polls;
        polls = 0;
        do begin
            ahb_read(ADDR_STATUS, status, error);
            polls++;
        end while ((status[1] || status[0]) && polls < 40);
        check(!status[1] && !status[0], {context_name, ": copy still pending"});
        repeat (2) @(negedge hclk);
        check(shadows_match(), {context_name, ": shadows differ from the registers"});
    endtask

    task automatic check_error_transfer(input bit write, input logic [15:0] address,
                                        input logic [2:0] size, input string name);
        queue_transfer(write, address, 32'hffff_ffff, size);
        run_transfers();
        check(result_error[0], {name, ": no ERROR response"});
        check(result_error_shape[0] && result_waits[0] == 1, {name, ": ERROR response not two cycles"});
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task automatic test_reset_values();
        logic [31:0] data;
        bit          error;
        ahb_read(ADDR_ID, data, error);
        check(!error && data == 32'h4D44_0100, "ID register");
        for (int i = 0; i < 22; i++) begin
            if (config_used(i)) begin
                ahb_read(config_address[i], data, error);
                check(!error && data == config_reset[i], $sformatf("reset value at 0x%03h", config_address[i]));
            end
        end
        check(shadows_at_reset(), "shadows at reset values after power-up");
    endtask

    task automatic test_config_access();
        int order [$];
        for (int i = 0; i < 22; i++) begin
            if (config_used(i)) begin
                order.push_back(i);
            end
        end
        order.shuffle();

        // Write then read back at once, pipelined
        foreach (order[k]) begin
            logic [31:0] value;
            value = $urandom;
            queue_transfer(1'b1, config_address[order[k]], value);
            queue_transfer(1'b0, config_address[order[k]], 32'd0);
            run_transfers();
            config_value[order[k]] = value & config_mask[order[k]];
            check(!result_error[0] && !result_error[1], "configuration access error");
            check(result_data[1] == config_value[order[k]],
                  $sformatf("read-back at 0x%03h: 0x%08h", config_address[order[k]], result_data[1]));
            check(result_waits[1] == 1, "register read not one wait state");
        end
        wait_copy("configuration");
    endtask

    task automatic test_errors();
        logic [31:0] data;
        bit          error;
        check_error_transfer(1'b0, ADDR_CTRL, 3'd0, "byte read");
        check_error_transfer(1'b1, ADDR_CTRL, 3'd1, "halfword write");
        check_error_transfer(1'b0, ADDR_TABLE + 16'd2, 3'd2, "misaligned table read");
        check_error_transfer(1'b1, ADDR_FRAME_LENGTH + 16'd1, 3'd2, "misaligned write");
        check_error_transfer(1'b1, ADDR_ID, 3'd2, "write to ID");
        check_error_transfer(1'b1, ADDR_STATUS, 3'd2, "write to STATUS");
        check_error_transfer(1'b1, 16'h0104, 3'd2, "write to DROPS");
        check_error_transfer(1'b1, 16'h0144, 3'd2, "write to CONVERTER");
        check_error_transfer(1'b0, 16'h002C, 3'd2, "read of band hole");
        check_error_transfer(1'b0, 16'h0060, 3'd2, "read past the band registers");
        check_error_transfer(1'b0, 16'h0148, 3'd2, "read past the status registers");
        check_error_transfer(1'b0, 16'h0200, 3'd2, "unmapped read");
        check_error_transfer(1'b1, 16'h4000, 3'd2, "write past the table");
        check_error_transfer(1'b0, 16'hfffc, 3'd2, "top of the address space");

        // A failed write leaves the register alone
        ahb_read(ADDR_FRAME_LENGTH, data, error);
        check(!error && data == config_value[2], "register changed by a failed write");

        // Error, then a good transfer straight after
        queue_transfer(1'b1, ADDR_ID, 32'd0);
        queue_transfer(1'b0, ADDR_ID, 32'd0);
        run_transfers();
        check(result_error[0] && !result_error[1] && result_data[1] == 32'h4D44_0100, "transfer after ERROR");
    endtask

    task automatic test_status();
        logic [31:0] data;
        bit          error;
        randomize_status();
        for (int word = 0; word < 18; word++) begin
            ahb_read(16'h0100 + 16'(4 * word), data, error);
            check(!error && data == expected_status(word), $sformatf("status word %0d: 0x%08h", word, data));
        end
    endtask

    task automatic test_table();
        int          index [8];
        logic [15:0] value [8];
        for (int k = 0; k < 8; k++) begin
            index[k] = (k == 0) ? 0 : (k == 1) ? 2047 : $urandom_range(2, 2046);
            value[k] = 16'($urandom);
            for (int j = 0; j < k; j++) begin
                if (index[j] == index[k]) begin
                    index[k] = (index[k] + 1) % 2048;
                end
            end
        end
        for (int k = 0; k < 8; k++) begin
            queue_transfer(1'b1, ADDR_TABLE + 16'(4 * index[k]), {16'($urandom), value[k]});
        end
        for (int k = 0; k < 8; k++) begin
            queue_transfer(1'b0, ADDR_TABLE + 16'(4 * index[k]), 32'd0);
        end
        run_transfers();
        for (int k = 0; k < 8; k++) begin
            check(!result_error[k] && !result_error[8 + k], "table access error");
            check(table_memory[index[k]] == value[k][11:0], $sformatf("table entry %0d written", index[k]));
            check(result_data[8 + k] == {20'd0, value[k][11:0]}, $sformatf("table entry %0d read", index[k]));
            check(result_waits[k] < ACCESS_LIMIT, "table access wait unbounded");
        end
    endtask

    // Core-side access behind a configuration copy
    task automatic test_access_after_copy();
        for (int k = 0; k < 8; k++) begin
            logic [31:0] value;
            value = $urandom;
            config_value[8] = value & 32'hff_ffff;
            queue_transfer(1'b1, 16'h028, value);
            queue_transfer(k[0], ADDR_TABLE + 16'(4 * k), 32'h0000_0a5a, 3'd2, k / 2);
            run_transfers();
            check(!result_error[0] && !result_error[1], "access behind a copy failed");
            check(result_waits[1] <= 32, $sformatf("access behind a copy waited %0d cycles", result_waits[1]));
        end
        wait_copy("copy before a table access");
    endtask

    // Write and read back in the first cycle after hresetn
    task automatic test_first_after_hresetn(input bit with_core_reset);
        logic [31:0] value;
        value = $urandom;
        @(negedge hclk);
        hresetn = 1'b0;
        if (with_core_reset) begin
            -> core_reset_event;
        end
        @(negedge hclk);
        hresetn = 1'b1;
        reset_config_model();
        queue_transfer(1'b1, ADDR_FRAME_LENGTH, value);
        queue_transfer(1'b0, ADDR_FRAME_LENGTH, 32'd0);
        queue_transfer(1'b1, ADDR_BAND_ENABLE, value);
        queue_transfer(1'b0, ADDR_BAND_ENABLE, 32'd0);
        run_transfers(-1, 1'b0, 1, 1'b0);
        config_value[2] = value & 32'hffff;
        config_value[1] = value & 32'hf;
        check(!result_error[0] && !result_error[1], "first access after hresetn failed");
        check(result_waits[0] == 0, "first write after hresetn waited");
        check(result_data[1] == config_value[2], "first write after hresetn lost");
        check(result_data[3] == config_value[1], "second write after hresetn lost");
        #(CORE_RESET_PS);
        wait_copy(with_core_reset ? "both resets" : "hresetn");
    endtask

    // Core reset at each cycle of a waiting table or status access
    task automatic test_core_reset_during_access();
        int ended_error;
        int ended_okay;
        int longest;
        ended_error = 0;
        ended_okay  = 0;
        longest     = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int at = 0; at < 16; at++) begin
                int          index;
                logic [15:0] value;
                int          writes_before;
                bit          is_write;
                logic [15:0] address;

                index         = $urandom_range(0, 2047);
                value         = 16'($urandom) | 16'h0101;
                writes_before = table_writes[index];
                is_write      = (kind == 0);
                address       = (kind == 2) ? 16'h0140 : ADDR_TABLE + 16'(4 * index);

                randomize_status();
                queue_transfer(is_write, address, {16'd0, value});
                run_transfers(at, 1'b1);
                check(result_waits[0] < ACCESS_LIMIT, "access under core reset did not end");
                if (result_error[0]) begin
                    ended_error++;
                end else begin
                    ended_okay++;
                end
                if (result_waits[0] > longest) begin
                    longest = result_waits[0];
                end
                if (!result_error[0] && !is_write) begin
                    if (kind == 2) begin
                        check(result_data[0] == expected_status(16), "status read under core reset");
                    end else begin
                        check(result_data[0] == {20'd0, table_memory[index]}, "table read under core reset");
                    end
                end
                if (is_write) begin
                    check(table_writes[index] - writes_before <= 1, "table write repeated");
                    if (!result_error[0]) begin
                        check(table_writes[index] == writes_before + 1, "acknowledged table write lost");
                    end
                    if (table_writes[index] != writes_before) begin
                        check(table_memory[index] == value[11:0], "table write with wrong data");
                    end
                end
                #(CORE_RESET_PS);
                wait_copy($sformatf("copy after core reset %0d/%0d", kind, at));
            end
        end
        $display("accesses cut by the core reset: %0d ERROR, %0d OKAY, longest wait %0d hclk cycles",
                 ended_error, ended_okay, longest);
        check(ended_error > 0 && ended_okay > 0, "core reset cases did not reach both outcomes");
    endtask

    // Accesses while the core is held in reset end at once
    task automatic test_access_in_core_reset();
        logic [31:0] data;
        bit          error;
        rst_core_n = 1'b0;
        repeat (6) @(negedge hclk);
        queue_transfer(1'b0, 16'h0100, 32'd0);
        queue_transfer(1'b1, ADDR_TABLE, 32'h1234);
        queue_transfer(1'b0, ADDR_TABLE, 32'd0);
        run_transfers();
        for (int k = 0; k < 3; k++) begin
            check(result_error[k] && result_waits[k] == 1, "core-side access in core reset not ERROR at once");
        end
        ahb_read(ADDR_STATUS, data, error);
        check(!error && data[0] && data[1], "STATUS during core reset");
        config_value[4] = 32'h5a;
        queue_transfer(1'b1, ADDR_THRESHOLD_STEP, 32'h5a);
        run_transfers();
        check(!result_error[0] && result_waits[0] == 0, "configuration write during core reset");
        rst_core_n = 1'b1;
        wait_copy("copy after held core reset");
    endtask

    // hresetn alone in each cycle of a table write, table read or status read
    task automatic test_hresetn_during_access();
        int completed_writes;
        int dropped_writes;
        completed_writes = 0;
        dropped_writes   = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int at = 0; at < 24; at++) begin
                int          index;
                logic [15:0] value;
                int          writes_before;
                int          total_before;
                logic [31:0] data;
                bit          error;
                bit          is_write;

                // Shadows away from reset values, so a lost copy shows
                config_value[8 + 4 * (at % 4)] = {8'd0, 24'($urandom) | 24'h1};
                queue_transfer(1'b1, 16'h028 + 16'(16 * (at % 4)), config_value[8 + 4 * (at % 4)]);
                run_transfers();
                wait_copy("copy before hresetn");

                index         = $urandom_range(0, 2047);
                value         = 16'($urandom) | 16'h0101;
                writes_before = table_writes[index];
                total_before  = total_writes;
                is_write      = (kind == 0);

                queue_transfer(is_write, (kind == 2) ? 16'h0108 : ADDR_TABLE + 16'(4 * index), {16'd0, value});
                run_transfers(at, 1'b0, $urandom_range(1, 3));
                reset_config_model();
                repeat (40) @(negedge hclk);

                check(total_writes - total_before == (table_writes[index] - writes_before),
                      "hresetn: write to another table entry");
                check(table_writes[index] - writes_before <= (is_write ? 1 : 0),
                      $sformatf("hresetn at %0d: table entry written %0d times", at,
                                table_writes[index] - writes_before));
                if (is_write && table_writes[index] != writes_before) begin
                    completed_writes++;
                end else if (is_write) begin
                    dropped_writes++;
                end
                if (table_writes[index] != writes_before) begin
                    check(table_memory[index] == value[11:0],
                          $sformatf("hresetn at %0d: table entry 0x%03h, not 0x%03h", at,
                                    table_memory[index], value[11:0]));
                end

                // The port works again and the reset values reach the core
                ahb_read(ADDR_TABLE + 16'(4 * index), data, error);
                check(!error && data == {20'd0, table_memory[index]}, "table read after hresetn");
                wait_copy("copy after hresetn");
            end
        end
        $display("table writes cut by hresetn: %0d completed, %0d dropped", completed_writes, dropped_writes);
        check(completed_writes > 0 && dropped_writes > 0, "hresetn cases did not reach both outcomes");
    endtask

    // Configuration writes held while a copy is in flight
    task automatic test_write_during_copy();
        int max_wait;
        max_wait = 0;
        for (int k = 0; k < 12; k++) begin
            logic [31:0] value;
            value = $urandom;
            queue_transfer(1'b1, 16'h024 + 16'(16 * (k % 4)), value, 3'd2, k % 4);
            config_value[7 + 4 * (k % 4)] = value & 32'h7fff;
        end
        run_transfers();
        for (int k = 0; k < 12; k++) begin
            check(!result_error[k], "configuration write in a burst failed");
            if (result_waits[k] > max_wait) begin
                max_wait = result_waits[k];
            end
        end
        check(max_wait > 0, "no configuration write met a copy in flight");
        $display("longest configuration write wait: %0d hclk cycles", max_wait);
        check(max_wait <= 12, "configuration write wait over twelve cycles");
        wait_copy("copy after burst");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        for (int i = 0; i < 2048; i++) begin
            table_memory[i] = 12'd0;
            table_writes[i] = 0;
        end
        randomize_status();

        #(20000);
        @(negedge hclk);
        hresetn    = 1'b1;
        rst_core_n = 1'b1;
        repeat (20) @(negedge hclk);

        test_reset_values();
        test_config_access();
        test_errors();
        test_status();
        test_table();
        test_access_after_copy();
        test_first_after_hresetn(1'b0);
        test_first_after_hresetn(1'b1);
        test_write_during_copy();
        test_access_in_core_reset();
        test_core_reset_during_access();
        test_hresetn_during_access();

        $display("longest core-side access: %0d wait states", longest_core_wait);
        check(longest_core_wait <= 32, "core-side access over 32 wait states");
        $display("control: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "control testbench failed");
        end
        $finish;
    end

    initial begin
        #(100_000_000);
        $fatal(1, "control testbench timed out");
    end

endmodule
