// ============================================================================
// dmx_mapper_point.sv : one subcarrier's level times gain
// ============================================================================

module dmx_mapper_point (
    input  logic [7:0]  raw_bits,
    input  logic [3:0]  bit_count,
    input  logic [7:0]  gain,
    output logic [31:0] value
);

    logic [2:0] i_bits;
    logic [2:0] q_bits;
    logic [7:0] i_reversed;
    logic [7:0] q_raw;
    logic [7:0] q_reversed;
    logic [3:0] i_code;
    logic [3:0] q_code;
    logic [5:0] i_level;
    logic [5:0] q_level;

    logic signed [15:0] i_value;
    logic signed [15:0] q_value;

    assign i_bits = 3'((bit_count + 4'd1) >> 1);
    assign q_bits = bit_count[3:1];
    assign q_raw  = raw_bits >> i_bits;

    // The first bit taken from the stream is the most significant bit of the
    // code, so each field is reversed before it is aligned.
    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            i_reversed[7-bit_index] = raw_bits[bit_index];
            q_reversed[7-bit_index] = q_raw[bit_index];
        end
    end

    assign i_code = 4'(i_reversed >> (4'd8 - {1'b0, i_bits}));
    assign q_code = 4'(q_reversed >> (4'd8 - {1'b0, q_bits}));

    // Level 2v - (2^m - 1)
    assign i_level = {1'b0, i_code, 1'b0} - 6'((7'd1 << i_bits) - 7'd1);
    assign q_level = {1'b0, q_code, 1'b0} - 6'((7'd1 << q_bits) - 7'd1);

    assign i_value = $signed(i_level) * $signed({1'b0, gain});
    assign q_value = $signed(q_level) * $signed({1'b0, gain});
    assign value   = {i_value, q_value};

endmodule
