// ============================================================================
// dmx_bank_rotator.sv : eight real branch inputs from four bands
// ============================================================================

module dmx_bank_rotator
    import dmx_bank_coefficients::*;
(
    input  logic                                 clk,
    input  logic [127:0]                         sample_in,
    output logic [7:0][BRANCH_WIDTH-1:0]         branch_value
);

    localparam logic signed [13:0] C4 = 14'(COS_PI_4);
    localparam logic signed [13:0] C8 = 14'(COS_PI_8);
    localparam logic signed [13:0] S8 = 14'(SIN_PI_8);

    function automatic logic signed [19:0] rotate(input logic signed [13:0] constant,
                                                   input logic signed [19:0] value);
        logic signed [33:0] product;
        product = constant * value;
        return 20'(product >>> ROTATION_BITS);
    endfunction

    function automatic logic signed [19:0] rotate_pair(input logic signed [13:0] constant_a,
                                                        input logic signed [19:0] value_a,
                                                        input logic signed [13:0] constant_b,
                                                        input logic signed [19:0] value_b);
        logic signed [34:0] product_a;
        logic signed [34:0] product_b;
        logic signed [34:0] product;
        product_a = constant_a * value_a;
        product_b = constant_b * value_b;
        product   = product_a + product_b;
        return 20'(product >>> ROTATION_BITS);
    endfunction

    logic signed [19:0] i0, q0, i1, q1, i2, q2, i3, q3;

    assign i0 = 20'(signed'(sample_in[31:16]));
    assign q0 = 20'(signed'(sample_in[15:0]));
    assign i1 = 20'(signed'(sample_in[63:48]));
    assign q1 = 20'(signed'(sample_in[47:32]));
    assign i2 = 20'(signed'(sample_in[95:80]));
    assign q2 = 20'(signed'(sample_in[79:64]));
    assign i3 = 20'(signed'(sample_in[127:112]));
    assign q3 = 20'(signed'(sample_in[111:96]));

    // ------------------------------------------------------------------------
    // Stage 1: four-point sums
    // ------------------------------------------------------------------------

    logic signed [19:0] sum0, sum2, sum4, sum6;
    logic signed [19:0] pair1_difference, pair1_sum, pair3_difference, pair3_negative_sum;
    logic signed [15:0] hold_i0, hold_q0, hold_i2, hold_q2;

    always_ff @(posedge clk) begin
        sum0               <= i0 + i1 + i2 + i3;
        sum4               <= -q0 + q1 - q2 + q3;
        sum2               <= i0 - q0 - i1 - q1 - i2 + q2 + i3 + q3;
        sum6               <= -(i0 + q0 - i1 + q1 - i2 - q2 + i3 - q3);
        pair1_difference   <= i1 - q1;
        pair1_sum          <= i1 + q1;
        pair3_difference   <= i3 - q3;
        pair3_negative_sum <= -(i3 + q3);
        hold_i0            <= 16'(i0);
        hold_q0            <= 16'(q0);
        hold_i2            <= 16'(i2);
        hold_q2            <= 16'(q2);
    end

    // ------------------------------------------------------------------------
    // Stage 2: pi/4 rotations
    // ------------------------------------------------------------------------

    logic signed [BRANCH_WIDTH-1:0] even0, even2, even4, even6;
    logic signed [16:0]             real0, real1, real2, real3;
    logic signed [16:0]             imag0, imag1, imag2, imag3;

    always_ff @(posedge clk) begin
        even0 <= BRANCH_WIDTH'(sum0);
        even4 <= BRANCH_WIDTH'(sum4);
        even2 <= BRANCH_WIDTH'(rotate(C4, sum2));
        even6 <= BRANCH_WIDTH'(rotate(C4, sum6));

        real0 <= 17'(hold_i0);
        imag0 <= 17'(hold_q0);
        real1 <= 17'(rotate(C4, pair1_difference));
        imag1 <= 17'(rotate(C4, pair1_sum));
        real2 <= -17'(hold_q2);
        imag2 <= 17'(hold_i2);
        real3 <= 17'(rotate(C4, pair3_negative_sum));
        imag3 <= 17'(rotate(C4, pair3_difference));
    end

    // ------------------------------------------------------------------------
    // Stage 3: odd outputs
    // ------------------------------------------------------------------------

    logic signed [19:0] re1, im1, re3, im3, re5, im5, re7, im7;
    logic signed [BRANCH_WIDTH-1:0] delay0, delay2, delay4, delay6;

    always_ff @(posedge clk) begin
        re1 <= 20'(real0) + 20'(real1) + 20'(real2) + 20'(real3);
        im1 <= 20'(imag0) + 20'(imag1) + 20'(imag2) + 20'(imag3);
        re3 <= 20'(real0) - 20'(imag1) - 20'(real2) + 20'(imag3);
        im3 <= 20'(imag0) + 20'(real1) - 20'(imag2) - 20'(real3);
        re5 <= 20'(real0) - 20'(real1) + 20'(real2) - 20'(real3);
        im5 <= 20'(imag0) - 20'(imag1) + 20'(imag2) - 20'(imag3);
        re7 <= 20'(real0) + 20'(imag1) - 20'(real2) - 20'(imag3);
        im7 <= 20'(imag0) - 20'(real1) - 20'(imag2) + 20'(real3);
        delay0 <= even0;
        delay2 <= even2;
        delay4 <= even4;
        delay6 <= even6;
    end

    // ------------------------------------------------------------------------
    // Stage 4: pi/8 rotations
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        branch_value[0] <= delay0;
        branch_value[2] <= delay2;
        branch_value[4] <= delay4;
        branch_value[6] <= delay6;
        branch_value[1] <= BRANCH_WIDTH'(rotate_pair( C8, re1, -S8, im1));
        branch_value[3] <= BRANCH_WIDTH'(rotate_pair( S8, re3, -C8, im3));
        branch_value[5] <= BRANCH_WIDTH'(rotate_pair(-S8, re5, -C8, im5));
        branch_value[7] <= BRANCH_WIDTH'(rotate_pair(-C8, re7, -S8, im7));
    end

endmodule
