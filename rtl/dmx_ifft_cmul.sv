// ============================================================================
// dmx_ifft_cmul.sv : pipelined 20x16 complex twiddle multiplier
// ============================================================================

module dmx_ifft_cmul (
    input  logic               clk,
    input  logic [39:0]        sample_in,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic [39:0]        sample_out
);

    localparam logic signed [36:0] ROUNDING = 37'sd8192;

    function automatic logic signed [19:0] limit(input logic signed [23:0] value);
        if (value > 24'sd524287)
            return 20'sd524287;
        else if (value < -24'sd524288)
            return -20'sd524288;
        else
            return value[19:0];
    endfunction

    // ------------------------------------------------------------------------
    // Products, sums and rounding
    // ------------------------------------------------------------------------

    logic signed [19:0] sample_i, sample_q;
    logic signed [36:0] real_sum, imag_sum;

    assign sample_i = sample_in[39:20];
    assign sample_q = sample_in[19:0];

    always_ff @(posedge clk) begin
        real_sum <= 37'(sample_i) * 37'(cosine) - 37'(sample_q) * 37'(sine) + ROUNDING;
        imag_sum <= 37'(sample_i) * 37'(sine) + 37'(sample_q) * 37'(cosine) + ROUNDING;
    end

    // ------------------------------------------------------------------------
    // Scaling and saturation
    // ------------------------------------------------------------------------

    logic signed [23:0] scaled_i, scaled_q;

    assign scaled_i = 24'(real_sum >>> 14);
    assign scaled_q = 24'(imag_sum >>> 14);

    always_ff @(posedge clk) begin
        sample_out <= {limit(scaled_i), limit(scaled_q)};
    end

endmodule
