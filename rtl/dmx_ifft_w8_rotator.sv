// ============================================================================
// dmx_ifft_w8_rotator.sv : rotation by (1 + j) / sqrt(2)
// ============================================================================

module dmx_ifft_w8_rotator (
    input  logic        clk,
    input  logic        enable,
    input  logic [39:0] sample_in,
    output logic [39:0] sample_out
);

    localparam logic signed [15:0] W8_CONSTANT = 16'sd11585;
    localparam logic signed [37:0] ROUNDING    = 38'sd8192;

    function automatic logic signed [19:0] limit(input logic signed [23:0] value);
        if (value > 24'sd524287)
            return 20'sd524287;
        else if (value < -24'sd524288)
            return -20'sd524288;
        else
            return value[19:0];
    endfunction

    logic signed [19:0] sample_i, sample_q;
    logic signed [20:0] difference, sum;
    logic signed [37:0] product_i, product_q;
    logic signed [23:0] scaled_i, scaled_q;

    assign sample_i = sample_in[39:20];
    assign sample_q = sample_in[19:0];

    assign difference = 21'(sample_i) - 21'(sample_q);
    assign sum        = 21'(sample_i) + 21'(sample_q);
    assign product_i  = 38'(difference) * 38'(W8_CONSTANT);
    assign product_q  = 38'(sum) * 38'(W8_CONSTANT);
    assign scaled_i   = 24'((product_i + ROUNDING) >>> 14);
    assign scaled_q   = 24'((product_q + ROUNDING) >>> 14);

    always_ff @(posedge clk) begin
        if (enable)
            sample_out <= {limit(scaled_i), limit(scaled_q)};
        else
            sample_out <= sample_in;
    end

endmodule
