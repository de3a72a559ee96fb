// ============================================================================
// dmx_bank_branch.sv : one polyphase branch filter
// ============================================================================

module dmx_bank_branch
    import dmx_bank_coefficients::*;
#(
    parameter int FILTER_TAPS = 3,
    parameter int BRANCH      = 0
) (
    input  logic                    clk,
    input  logic [BRANCH_WIDTH-1:0] value,
    input  logic                    odd,
    output logic [13:0]             sample
);

    logic signed [BRANCH_WIDTH-1:0] delay   [FILTER_TAPS-1];
    logic signed [SUM_WIDTH-1:0]    product [FILTER_TAPS];
    logic signed [SUM_WIDTH-1:0]    total;
    logic signed [SUM_WIDTH-1:0]    total_reg;

    // ------------------------------------------------------------------------
    // Delay line and taps
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        delay[0] <= value;
        for (int tap = 1; tap < FILTER_TAPS - 1; tap++)
            delay[tap] <= delay[tap-1];
    end

    for (genvar tap = 0; tap < FILTER_TAPS; tap++) begin : g_tap
        localparam logic signed [SUM_WIDTH-1:0] COEFFICIENT = SUM_WIDTH'(coefficient(FILTER_TAPS, BRANCH, tap));
        logic signed [SUM_WIDTH-1:0] operand;
        if (tap == 0) begin : g_input
            assign operand = SUM_WIDTH'(signed'(value));
        end else begin : g_delay
            assign operand = SUM_WIDTH'(delay[tap-1]);
        end
        assign product[tap] = operand * COEFFICIENT;
    end

    always_comb begin
        total = '0;
        for (int tap = 0; tap < FILTER_TAPS; tap++)
            total = total + product[tap];
    end

    always_ff @(posedge clk) begin
        total_reg <= total;
    end

    // ------------------------------------------------------------------------
    // Channel sign, scale and saturate
    // ------------------------------------------------------------------------

    // Odd blocks take the ones' complement instead of the negation, which
    // saves a carry chain and is part of the bit-exact definition.
    logic signed [SUM_WIDTH-1:0]              signed_total;
    logic signed [SUM_WIDTH-OUTPUT_SHIFT-1:0] scaled;

    assign signed_total = odd ? ~total_reg : total_reg;
    assign scaled       = signed_total[SUM_WIDTH-1:OUTPUT_SHIFT];

    always_ff @(posedge clk) begin
        if (scaled > 8191)
            sample <= 14'h1fff;
        else if (scaled < -8192)
            sample <= 14'h2000;
        else
            sample <= scaled[13:0];
    end

endmodule
