// ============================================================================
// dmx_unpacker.sv : payload bit buffer and symbol boundaries
// ============================================================================

module dmx_unpacker (
    input  logic        clk,
    input  logic        reset,

    input  logic        head_valid,
    input  logic [63:0] head_word,
    output logic        head_pop,

    output logic        head_start,
    output logic [1:0]  head_band,
    input  logic        symbol_start,
    input  logic        symbol_flush,
    input  logic        symbol_finish,
    input  logic        take_valid,
    input  logic [5:0]  take_bits,
    output logic [6:0]  bit_count,
    output logic [31:0] bit_window,

    output logic [31:0] st_long_errors
);

    localparam int BUFFER_BITS = 120;

    // ------------------------------------------------------------------------
    // Head word fields
    // ------------------------------------------------------------------------

    logic [2:0]  head_bytes;
    logic        head_sos;
    logic [55:0] head_bits;

    assign head_bytes = head_word[58:56];
    assign head_sos   = head_word[59];
    assign head_band  = head_word[61:60];
    assign head_start = head_valid & head_sos;

    // Byte lanes above the count hold stale packer bytes.
    always_comb begin
        for (int lane = 0; lane < 7; lane++) begin
            head_bits[8*lane +: 8] = (lane < head_bytes) ? head_word[8*lane +: 8] : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Bit buffer
    // ------------------------------------------------------------------------

    // A word is appended above the bits held and the group's bits are then
    // shifted out, so both shifts use early amounts and the late group
    // decision only selects. A word is appended whenever it fits beside the
    // bits held, so that a symbol's last word leaves the head early and the
    // mapper's read-ahead can go on with the next symbol.
    logic [BUFFER_BITS-1:0] buffer;
    logic [BUFFER_BITS-1:0] filled;
    logic [BUFFER_BITS-1:0] filled_taken;
    logic [BUFFER_BITS-1:0] buffer_taken;
    logic [6:0]             word_bits;
    logic [6:0]             remain;
    logic                   in_symbol;
    logic                   append;
    logic                   drop_word;
    logic                   armed;
    logic [1:0]             symbol_band;
    logic                   long_now;
    logic                   long_late;

    assign bit_window   = buffer[31:0];
    assign word_bits    = {1'b0, head_bytes, 3'b000};
    assign filled       = buffer | ({{(BUFFER_BITS-56){1'b0}}, head_bits} << bit_count);
    assign filled_taken = filled >> take_bits;
    assign buffer_taken = buffer >> take_bits;
    assign remain       = bit_count - {1'b0, take_bits};

    assign append    = in_symbol & head_valid & ~head_sos
                     & ({1'b0, bit_count} + {1'b0, word_bits} <= 8'(BUFFER_BITS));
    assign drop_word = ~in_symbol & head_valid & ~head_sos;
    assign head_pop  = symbol_start | append | drop_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            bit_count <= 7'd0;
            in_symbol <= 1'b0;
        end else if (symbol_start) begin
            bit_count <= word_bits;
            in_symbol <= 1'b1;
        end else if (symbol_flush | symbol_finish) begin
            bit_count <= 7'd0;
            in_symbol <= 1'b0;
        end else begin
            bit_count <= (take_valid ? remain : bit_count) + (append ? word_bits : 7'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (symbol_start) begin
            buffer <= {{(BUFFER_BITS-56){1'b0}}, head_bits};
        end else if (symbol_flush | symbol_finish) begin
            buffer <= '0;
        end else begin
            case ({take_valid, append})
                2'b11:   buffer <= filled_taken;
                2'b10:   buffer <= buffer_taken;
                2'b01:   buffer <= filled;
                default: buffer <= buffer;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Long payload errors
    // ------------------------------------------------------------------------

    // A whole byte left in the buffer, or a word taken in the last cycle, is
    // counted at once. Otherwise the symbol stays armed until the next word
    // shows whether bytes follow.
    assign long_now  = symbol_finish & ((remain >= 7'd8) | append);
    assign long_late = drop_word & armed;

    always_ff @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
        end else if (symbol_finish & ~symbol_start) begin
            armed <= ~long_now;
        end else if (symbol_start | symbol_flush | long_late) begin
            armed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (symbol_start) begin
            symbol_band <= head_band;
        end
    end

    logic [7:0] band_long_errors;

    assign band_long_errors = st_long_errors[8*symbol_band +: 8];

    // Counters are written through constant part-selects, because Yosys
    // writes a variable one on the left back as a select with a negative
    // offset, which Verilator reads as zero.
    always_ff @(posedge clk) begin
        if (reset) begin
            st_long_errors <= '0;
        end else if ((long_now | long_late) && (band_long_errors != 8'hff)) begin
            for (int band = 0; band < 4; band++) begin
                if (symbol_band == 2'(band)) begin
                    st_long_errors[8*band +: 8] <= band_long_errors + 8'd1;
                end
            end
        end
    end

endmodule
