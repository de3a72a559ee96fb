// ============================================================================
// dmx_ahb_regs.sv : AHB-Lite slave and configuration registers
// ============================================================================

module dmx_ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // Crossing to the div4 side
    input  logic        core_reset,
    output logic        cross_req,
    input  logic        cross_ack,
    output logic [1:0]  cross_operation,
    output logic [10:0] cross_address,
    output logic [15:0] cross_write_data,
    input  logic [23:0] cross_read_data,

    // Configuration image for the copy
    output logic [3:0]  image_band_enable,
    output logic [7:0]  image_band_size,
    output logic [27:0] image_band_cp,
    output logic [59:0] image_band_threshold,
    output logic [95:0] image_band_margin,
    output logic [15:0] image_frame_length,
    output logic [12:0] image_final_clip,
    output logic [7:0]  image_threshold_step,
    output logic [14:0] image_threshold_min,
    output logic        image_loop_enable
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

    localparam logic [1:0] OP_COPY         = 2'd0;
    localparam logic [1:0] OP_TABLE_WRITE  = 2'd1;
    localparam logic [1:0] OP_TABLE_READ   = 2'd2;
    localparam logic [1:0] OP_STATUS_READ  = 2'd3;

    localparam logic [2:0] REG_ID             = 3'd0;
    localparam logic [2:0] REG_CTRL           = 3'd1;
    localparam logic [2:0] REG_BAND_ENABLE    = 3'd2;
    localparam logic [2:0] REG_FRAME_LENGTH   = 3'd3;
    localparam logic [2:0] REG_FINAL_CLIP     = 3'd4;
    localparam logic [2:0] REG_THRESHOLD_STEP = 3'd5;
    localparam logic [2:0] REG_THRESHOLD_MIN  = 3'd6;
    localparam logic [2:0] REG_STATUS         = 3'd7;

    localparam logic [1:0] BAND_CONFIG    = 2'd0;
    localparam logic [1:0] BAND_THRESHOLD = 2'd1;
    localparam logic [1:0] BAND_MARGIN    = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        LOCAL_READ,
        WRITE_WAIT,
        WRITE_NOW,
        CORE_WAIT,
        CORE_BUSY,
        RESPOND,
        ERROR_FIRST
    } state_t;

    // The second ERROR cycle is RESPOND with hresp still high.

    // ------------------------------------------------------------------------
    // Synchronizers and settle counter
    // ------------------------------------------------------------------------

    logic       ack_seen;
    logic       core_in_reset;
    logic [3:0] settle_count;
    logic       settled;

    dmx_sync u_ack_sync (
        .clk   (hclk),
        .reset (!hresetn),
        .d     (cross_ack),
        .q     (ack_seen)
    );

    dmx_sync u_core_reset_sync (
        .clk   (hclk),
        .reset (!hresetn),
        .d     (core_reset),
        .q     (core_in_reset)
    );

    // A request lowered by hresetn may still be executed by the div4 side.
    // No new request starts until that one has had time to raise and drop
    // its acknowledge, so its held data is never overwritten in use.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle_count <= 4'd15;
        end else if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
        end
    end

    assign settled = (settle_count == 4'd0);

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    logic accept;
    logic size_ok;
    logic in_local;
    logic in_band;
    logic in_status;
    logic in_table;
    logic local_read_only;
    logic access_ok;

    assign accept  = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

    assign in_local  = (ahb_haddr[15:5] == 11'd0);
    assign in_band   = (ahb_haddr[15:7] == 9'd0) && (ahb_haddr[6:4] >= 3'd2) && (ahb_haddr[6:4] <= 3'd5)
                       && (ahb_haddr[3:2] != 2'd3);
    assign in_status = (ahb_haddr[15:8] == 8'h01) && (ahb_haddr[7:2] <= 6'd17);
    assign in_table  = (ahb_haddr[15:13] == 3'b001);

    assign local_read_only = (ahb_haddr[4:2] == REG_ID) || (ahb_haddr[4:2] == REG_STATUS);

    always_comb begin
        access_ok = 1'b0;
        if (size_ok) begin
            if (in_local) begin
                access_ok = !(ahb_hwrite && local_read_only);
            end else if (in_band || in_table) begin
                access_ok = 1'b1;
            end else if (in_status) begin
                access_ok = !ahb_hwrite;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data phase state
    // ------------------------------------------------------------------------

    state_t      state;
    state_t      state_next;
    logic [10:0] phase_address;
    logic        phase_write;
    logic        phase_table;
    logic        copy_pending;
    logic        handshake_free;
    logic        copy_start;
    logic        access_start;
    logic        write_strobe;
    logic        config_write_accept;
    logic [31:0] local_read_data;

    assign config_write_accept = accept && access_ok && ahb_hwrite && (in_local || in_band);
    assign handshake_free      = !cross_req && !ack_seen && settled && !core_in_reset;
    assign write_strobe        = (state == WRITE_NOW);

    // Copies never start around a configuration write, so the registers
    // only change between copies.
    assign copy_start   = copy_pending && handshake_free && !config_write_accept
                          && (state != WRITE_WAIT) && (state != WRITE_NOW);
    assign access_start = (state == CORE_WAIT) && handshake_free && !copy_pending;

    always_comb begin
        state_next = state;
        case (state)
            LOCAL_READ: begin
                state_next = RESPOND;
            end
            WRITE_WAIT: begin
                if (!cross_req) begin
                    state_next = WRITE_NOW;
                end
            end
            CORE_WAIT: begin
                if (settled && core_in_reset) begin
                    state_next = ERROR_FIRST;
                end else if (access_start) begin
                    state_next = CORE_BUSY;
                end
            end
            CORE_BUSY: begin
                if (ack_seen) begin
                    state_next = RESPOND;
                end else if (core_in_reset) begin
                    state_next = ERROR_FIRST;
                end
            end
            ERROR_FIRST: begin
                state_next = RESPOND;
            end
            default: begin
                // IDLE, WRITE_NOW and RESPOND end any data phase at this edge
                if (!accept) begin
                    state_next = IDLE;
                end else if (!access_ok) begin
                    state_next = ERROR_FIRST;
                end else if (in_local || in_band) begin
                    if (!ahb_hwrite) begin
                        state_next = LOCAL_READ;
                    end else if (cross_req) begin
                        state_next = WRITE_WAIT;
                    end else begin
                        state_next = WRITE_NOW;
                    end
                end else if (settled && core_in_reset) begin
                    state_next = ERROR_FIRST;
                end else begin
                    state_next = CORE_WAIT;
                end
            end
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            state         <= state_next;
            ahb_hreadyout <= (state_next == IDLE) || (state_next == WRITE_NOW) || (state_next == RESPOND);
            ahb_hresp     <= (state_next == ERROR_FIRST) || ((state_next == RESPOND) && (state == ERROR_FIRST));
        end
    end

    // Address held for the data phase
    always_ff @(posedge hclk) begin
        if (accept && ahb_hreadyout) begin
            phase_address <= ahb_haddr[12:2];
            phase_write   <= ahb_hwrite;
            phase_table   <= in_table;
        end
    end

    // Read data
    always_ff @(posedge hclk) begin
        if (state == LOCAL_READ) begin
            ahb_hrdata <= local_read_data;
        end else if ((state == CORE_BUSY) && ack_seen) begin
            ahb_hrdata <= {8'd0, cross_read_data};
        end
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            cross_req <= 1'b0;
        end else if (core_in_reset) begin
            cross_req <= 1'b0;
        end else if (copy_start || access_start) begin
            cross_req <= 1'b1;
        end else if (ack_seen) begin
            cross_req <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            copy_pending <= 1'b1;
        end else if (core_in_reset || write_strobe) begin
            copy_pending <= 1'b1;
        end else if (copy_start) begin
            copy_pending <= 1'b0;
        end
    end

    // Held request, no reset
    always_ff @(posedge hclk) begin
        if (copy_start) begin
            cross_operation <= OP_COPY;
        end else if (access_start) begin
            if (!phase_table) begin
                cross_operation <= OP_STATUS_READ;
            end else if (phase_write) begin
                cross_operation <= OP_TABLE_WRITE;
            end else begin
                cross_operation <= OP_TABLE_READ;
            end
            cross_address    <= phase_address;
            cross_write_data <= ahb_hwdata[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic        config_clk;
    logic        loop_enable;
    logic [3:0]  band_enable;
    logic [15:0] frame_length;
    logic [12:0] final_clip;
    logic [7:0]  threshold_step;
    logic [14:0] threshold_min;
    logic [7:0]  band_size;
    logic [27:0] band_cp;
    logic [59:0] band_threshold;
    logic [95:0] band_margin;
    logic [2:0]  band_offset;
    logic [1:0]  band_select;

    dmx_clock_gate u_config_gate (
        .clk         (hclk),
        .enable      (write_strobe || !hresetn),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    assign band_offset = phase_address[4:2] - 3'd2;
    assign band_select = band_offset[1:0];

    always_ff @(posedge config_clk) begin
        if (!hresetn) begin
            loop_enable    <= 1'b0;
            band_enable    <= 4'd0;
            frame_length   <= 16'd1024;
            final_clip     <= 13'd8191;
            threshold_step <= 8'd16;
            threshold_min  <= 15'd256;
            band_size      <= {4{2'd3}};
            band_cp        <= 28'd0;
            band_threshold <= {4{15'h7fff}};
            band_margin    <= 96'd0;
        end else if (write_strobe) begin
            if (phase_address[4:3] == 2'd0) begin
                case (phase_address[2:0])
                    REG_CTRL:           loop_enable    <= ahb_hwdata[0];
                    REG_BAND_ENABLE:    band_enable    <= ahb_hwdata[3:0];
                    REG_FRAME_LENGTH:   frame_length   <= ahb_hwdata[15:0];
                    REG_FINAL_CLIP:     final_clip     <= ahb_hwdata[12:0];
                    REG_THRESHOLD_STEP: threshold_step <= ahb_hwdata[7:0];
                    REG_THRESHOLD_MIN:  threshold_min  <= ahb_hwdata[14:0];
                    default: ;
                endcase
            end else begin
                case (phase_address[1:0])
                    // Bands are written through constant part-selects,
                    // because Yosys writes a variable one on the left back as
                    // a negative-offset select that Verilator reads as zero.
                    BAND_CONFIG: begin
                        for (int band = 0; band < 4; band++) begin
                            if (band_select == 2'(band)) begin
                                band_size[2*band +: 2] <= ahb_hwdata[1:0];
                                band_cp[7*band +: 7]   <= ahb_hwdata[14:8];
                            end
                        end
                    end
                    BAND_THRESHOLD: begin
                        for (int band = 0; band < 4; band++) begin
                            if (band_select == 2'(band)) begin
                                band_threshold[15*band +: 15] <= ahb_hwdata[14:0];
                            end
                        end
                    end
                    BAND_MARGIN: begin
                        for (int band = 0; band < 4; band++) begin
                            if (band_select == 2'(band)) begin
                                band_margin[24*band +: 24] <= ahb_hwdata[23:0];
                            end
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // Local read multiplexer
    always_comb begin
        local_read_data = 32'd0;
        if (phase_address[4:3] == 2'd0) begin
            case (phase_address[2:0])
                REG_ID:             local_read_data = ID_VALUE;
                REG_CTRL:           local_read_data[0]     = loop_enable;
                REG_BAND_ENABLE:    local_read_data[3:0]   = band_enable;
                REG_FRAME_LENGTH:   local_read_data[15:0]  = frame_length;
                REG_FINAL_CLIP:     local_read_data[12:0]  = final_clip;
                REG_THRESHOLD_STEP: local_read_data[7:0]   = threshold_step;
                REG_THRESHOLD_MIN:  local_read_data[14:0]  = threshold_min;
                default: begin
                    local_read_data[0] = core_in_reset;
                    local_read_data[1] = copy_pending || (cross_req && (cross_operation == OP_COPY));
                end
            endcase
        end else begin
            case (phase_address[1:0])
                BAND_CONFIG: begin
                    local_read_data[1:0]  = band_size[2*band_select +: 2];
                    local_read_data[14:8] = band_cp[7*band_select +: 7];
                end
                BAND_THRESHOLD: begin
                    local_read_data[14:0] = band_threshold[15*band_select +: 15];
                end
                default: begin
                    local_read_data[23:0] = band_margin[24*band_select +: 24];
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration image, held for the copy
    // ------------------------------------------------------------------------

    logic image_clk;

    dmx_clock_gate u_image_gate (
        .clk         (hclk),
        .enable      (copy_start),
        .test_enable (scan_en),
        .gated_clk   (image_clk)
    );

    always_ff @(posedge image_clk) begin
        if (copy_start) begin
            image_loop_enable    <= loop_enable;
            image_band_enable    <= band_enable;
            image_frame_length   <= frame_length;
            image_final_clip     <= final_clip;
            image_threshold_step <= threshold_step;
            image_threshold_min  <= threshold_min;
            image_band_size      <= band_size;
            image_band_cp        <= band_cp;
            image_band_threshold <= band_threshold;
            image_band_margin    <= band_margin;
        end
    end

endmodule
