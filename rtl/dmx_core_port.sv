// ============================================================================
// dmx_core_port.sv : div4 side of the configuration crossing
// ============================================================================

module dmx_core_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Crossing from the hclk side
    input  logic         cross_req,
    output logic         cross_ack,
    input  logic [1:0]   cross_operation,
    input  logic [10:0]  cross_address,
    input  logic [15:0]  cross_write_data,
    output logic [23:0]  cross_read_data,

    input  logic [3:0]   image_band_enable,
    input  logic [7:0]   image_band_size,
    input  logic [27:0]  image_band_cp,
    input  logic [59:0]  image_band_threshold,
    input  logic [95:0]  image_band_margin,
    input  logic [15:0]  image_frame_length,
    input  logic [12:0]  image_final_clip,
    input  logic [7:0]   image_threshold_step,
    input  logic [14:0]  image_threshold_min,
    input  logic         image_loop_enable,

    // Configuration shadows
    output logic [3:0]   cfg_band_enable,
    output logic [7:0]   cfg_band_size,
    output logic [27:0]  cfg_band_cp,
    output logic [59:0]  cfg_band_threshold,
    output logic [95:0]  cfg_band_margin,
    output logic [15:0]  cfg_frame_length,
    output logic [12:0]  cfg_final_clip,
    output logic [7:0]   cfg_threshold_step,
    output logic [14:0]  cfg_threshold_min,
    output logic         cfg_loop_enable,

    // Payload port hold
    output logic         port_closed,

    // Table port
    output logic         tbl_request,
    output logic         tbl_write,
    output logic [10:0]  tbl_index,
    output logic [15:0]  tbl_write_data,
    input  logic         tbl_done,
    input  logic [15:0]  tbl_read_data,

    // Status
    input  logic [59:0]  st_threshold,
    input  logic [63:0]  st_drops,
    input  logic [63:0]  st_underruns,
    input  logic [31:0]  st_short_errors,
    input  logic [31:0]  st_long_errors,
    input  logic [15:0]  st_frame_count,
    input  logic [4:0]   st_level_min,
    input  logic [4:0]   st_level_max,
    input  logic [7:0]   st_strobe_count
);

    localparam logic [1:0] OP_COPY         = 2'd0;
    localparam logic [1:0] OP_TABLE_WRITE  = 2'd1;
    localparam logic [1:0] OP_TABLE_READ   = 2'd2;
    localparam logic [1:0] OP_STATUS_READ  = 2'd3;

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    logic request_seen;
    logic start;
    logic copy_load;
    logic status_load;
    logic table_start;

    dmx_sync u_request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (cross_req),
        .q     (request_seen)
    );

    // The held operation, address and data are stable whenever request_seen
    // is high, because the hclk side loads them before it raises req.
    assign start       = request_seen && !cross_ack && !tbl_request;
    assign copy_load   = start && (cross_operation == OP_COPY);
    assign status_load = start && (cross_operation == OP_STATUS_READ);
    assign table_start = start && ((cross_operation == OP_TABLE_WRITE) || (cross_operation == OP_TABLE_READ));

    always_ff @(posedge clk) begin
        if (reset) begin
            cross_ack   <= 1'b0;
            tbl_request <= 1'b0;
        end else begin
            if (table_start) begin
                tbl_request <= 1'b1;
            end else if (tbl_done) begin
                tbl_request <= 1'b0;
            end

            if (copy_load || status_load || (tbl_request && tbl_done)) begin
                cross_ack <= 1'b1;
            end else if (!request_seen) begin
                cross_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table access, held data
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (table_start) begin
            tbl_write      <= (cross_operation == OP_TABLE_WRITE);
            tbl_index      <= cross_address;
            tbl_write_data <= cross_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read data, held
    // ------------------------------------------------------------------------

    logic [1:0]  status_band;
    logic [23:0] status_word;

    assign status_band = cross_address[3:2];

    always_comb begin
        status_word = 24'd0;
        if (cross_address[4]) begin
            if (cross_address[0]) begin
                status_word[4:0]   = st_level_min;
                status_word[12:8]  = st_level_max;
                status_word[23:16] = st_strobe_count;
            end else begin
                status_word[15:0] = st_frame_count;
            end
        end else begin
            case (cross_address[1:0])
                2'd0: status_word[14:0] = st_threshold[15*status_band +: 15];
                2'd1: status_word[15:0] = st_drops[16*status_band +: 16];
                2'd2: status_word[15:0] = st_underruns[16*status_band +: 16];
                default: begin
                    status_word[7:0]  = st_short_errors[8*status_band +: 8];
                    status_word[15:8] = st_long_errors[8*status_band +: 8];
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            cross_read_data <= status_word;
        end else if (tbl_request && tbl_done) begin
            cross_read_data <= {8'd0, tbl_read_data};
        end
    end

    // ------------------------------------------------------------------------
    // Configuration shadows
    // ------------------------------------------------------------------------

    logic shadow_clk;

    dmx_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (copy_load || reset),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (reset) begin
            cfg_band_enable    <= 4'd0;
            cfg_band_size      <= {4{2'd3}};
            cfg_band_cp        <= 28'd0;
            cfg_band_threshold <= {4{15'h7fff}};
            cfg_band_margin    <= 96'd0;
            cfg_frame_length   <= 16'd1024;
            cfg_final_clip     <= 13'd8191;
            cfg_threshold_step <= 8'd16;
            cfg_threshold_min  <= 15'd256;
            cfg_loop_enable    <= 1'b0;
        end else if (copy_load) begin
            cfg_band_enable    <= image_band_enable;
            cfg_band_size      <= image_band_size;
            cfg_band_cp        <= image_band_cp;
            cfg_band_threshold <= image_band_threshold;
            cfg_band_margin    <= image_band_margin;
            cfg_frame_length   <= image_frame_length;
            cfg_final_clip     <= image_final_clip;
            cfg_threshold_step <= image_threshold_step;
            cfg_threshold_min  <= image_threshold_min;
            cfg_loop_enable    <= image_loop_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Payload port hold
    // ------------------------------------------------------------------------

    // The payload port stays closed from a core reset until the first
    // configuration copy after it has loaded the shadows, in the same div4
    // edge as the shadows.
    always_ff @(posedge clk) begin
        if (reset) begin
            port_closed <= 1'b1;
        end else if (copy_load) begin
            port_closed <= 1'b0;
        end
    end

endmodule
