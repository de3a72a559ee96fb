// ============================================================================
// dmx_ingress.sv : payload port and byte packer
// ============================================================================

module dmx_ingress (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_entry,

    input  logic [7:0]  pl_data,
    input  logic [1:0]  pl_band,
    input  logic        pl_sos,
    input  logic        pl_valid,
    output logic        pl_ready,

    input  logic        write_room,
    input  logic        port_closed,
    output logic        write_enable,
    output logic [63:0] write_data
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // pl_ready stays low while the core port holds the payload port closed,
    // from a core reset until the first configuration copy after it. It is
    // cleared by the reset synchronizer's output, one core cycle before the
    // reset of this unit, so that it is low at the first edge at which the
    // unit is in reset and no byte is accepted there.

    logic       in_valid;
    logic       in_blocked;
    logic [7:0] in_data;
    logic [1:0] in_band;
    logic       in_sos;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid   <= 1'b0;
            in_blocked <= 1'b0;
        end else begin
            in_valid   <= pl_valid & pl_ready;
            in_blocked <= ~pl_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (reset | reset_entry) begin
            pl_ready <= 1'b0;
        end else begin
            pl_ready <= write_room & ~port_closed;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= pl_data;
        in_band <= pl_band;
        in_sos  <= pl_sos;
    end

    // ------------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------------

    // A cycle without a byte closes the word only when pl_ready was high and
    // the source offered none. A cycle with pl_ready low keeps the word open,
    // whether the source holds its byte or lowers pl_valid, so the FIFO fills
    // with whole words under backpressure.

    logic [6:0][7:0] pack_bytes;
    logic [2:0]      pack_count;
    logic            pack_sos;
    logic [1:0]      pack_band;

    logic            close_before;
    logic            close_full;
    logic            close_idle;
    logic [6:0][7:0] full_bytes;

    assign close_before = in_valid & in_sos & (pack_count != 3'd0);
    assign close_full   = in_valid & ~close_before & (pack_count == 3'd6);
    assign close_idle   = ~in_valid & ~in_blocked & (pack_count != 3'd0);

    always_comb begin
        full_bytes    = pack_bytes;
        full_bytes[6] = in_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pack_count <= 3'd0;
        end else if (close_before) begin
            pack_count <= 3'd1;
        end else if (close_full | close_idle) begin
            pack_count <= 3'd0;
        end else if (in_valid) begin
            pack_count <= pack_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (close_before) begin
            pack_bytes[0] <= in_data;
            pack_sos      <= 1'b1;
            pack_band     <= in_band;
        end else if (in_valid & ~close_full) begin
            pack_bytes[pack_count] <= in_data;
            if (pack_count == 3'd0) begin
                pack_sos  <= in_sos;
                pack_band <= in_band;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FIFO word
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= close_before | close_full | close_idle;
        end
    end

    always_ff @(posedge clk) begin
        if (close_full) begin
            write_data <= {2'b00, pack_band, pack_sos, 3'd7, full_bytes};
        end else if (close_before | close_idle) begin
            write_data <= {2'b00, pack_band, pack_sos, pack_count, pack_bytes};
        end
    end

endmodule
