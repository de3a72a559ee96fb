// ============================================================================
// dmx_budget_final_sum.sv : final clip excess summed per frame
// ============================================================================

module dmx_budget_final_sum (
    input  logic        clk,
    input  logic        reset,
    input  logic [27:0] excess,
    input  logic        excess_first,
    input  logic        excess_last,
    output logic [23:0] frame_sum,
    output logic [23:0] frame_carry,
    output logic        frame_overflow,
    output logic        frame_toggle
);

    // The frame sum is kept in carry-save form, so every core cycle adds the
    // pair through two full-adder levels and no carry chain. A carry out of
    // bit 23 sets a sticky overflow, which saturates the total because every
    // term is positive. The div4 side adds sum and carry.

    // ------------------------------------------------------------------------
    // Carry-save accumulate
    // ------------------------------------------------------------------------

    logic [23:0] sum;
    logic [23:0] carry;
    logic        overflow;
    logic [23:0] base_sum;
    logic [23:0] base_carry;
    logic [23:0] early;
    logic [23:0] late;
    logic [23:0] partial_sum;
    logic [24:0] partial_carry;
    logic [23:0] next_sum;
    logic [24:0] next_carry;
    logic        next_overflow;

    assign base_sum   = excess_first ? 24'd0 : sum;
    assign base_carry = excess_first ? 24'd0 : carry;
    assign early      = 24'(excess[13:0]);
    assign late       = 24'(excess[27:14]);

    assign partial_sum   = base_sum ^ base_carry ^ early;
    assign partial_carry = {(base_sum & base_carry) | (base_sum & early) | (base_carry & early), 1'b0};
    assign next_sum      = partial_sum ^ partial_carry[23:0] ^ late;
    assign next_carry    = {(partial_sum & partial_carry[23:0]) | (partial_sum & late)
                            | (partial_carry[23:0] & late), 1'b0};
    assign next_overflow = (overflow & ~excess_first) | partial_carry[24] | next_carry[24];

    always_ff @(posedge clk) begin
        if (reset) begin
            sum      <= 24'd0;
            carry    <= 24'd0;
            overflow <= 1'b0;
        end else begin
            sum      <= next_sum;
            carry    <= next_carry[23:0];
            overflow <= next_overflow;
        end
    end

    // ------------------------------------------------------------------------
    // Held sum and toggle for the div4 side
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (excess_last) begin
            frame_sum      <= next_sum;
            frame_carry    <= next_carry[23:0];
            frame_overflow <= next_overflow;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            frame_toggle <= 1'b0;
        else if (excess_last)
            frame_toggle <= ~frame_toggle;
    end

endmodule
