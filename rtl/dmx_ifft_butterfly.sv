// ============================================================================
// dmx_ifft_butterfly.sv : radix-2 butterfly with pass mode and +j
// ============================================================================

module dmx_ifft_butterfly #(
    parameter int WIDTH = 20,
    parameter bit HALVE = 1'b0
) (
    input  logic               clk,
    input  logic               active,
    input  logic               rotate_lower,
    input  logic [2*WIDTH-1:0] upper_in,
    input  logic [2*WIDTH-1:0] lower_in,
    output logic [2*WIDTH-1:0] upper_out,
    output logic [2*WIDTH-1:0] lower_out
);

    localparam logic signed [WIDTH+1:0] MAXIMUM = (WIDTH+2)'((1 << (WIDTH - 1)) - 1);
    localparam logic signed [WIDTH+1:0] MINIMUM = -(WIDTH+2)'(1 << (WIDTH - 1));

    function automatic logic signed [WIDTH-1:0] limit(input logic signed [WIDTH+1:0] value);
        if (value > MAXIMUM)
            return MAXIMUM[WIDTH-1:0];
        else if (value < MINIMUM)
            return MINIMUM[WIDTH-1:0];
        else
            return value[WIDTH-1:0];
    endfunction

    function automatic logic signed [WIDTH-1:0] combine(input logic signed [WIDTH-1:0] a,
                                                        input logic signed [WIDTH-1:0] b,
                                                        input logic                    difference,
                                                        input logic                    butterfly);
        logic signed [WIDTH+1:0] value;
        if (!butterfly)
            value = difference ? (WIDTH+2)'(b) : (WIDTH+2)'(a);
        else if (difference)
            value = (WIDTH+2)'(a) - (WIDTH+2)'(b);
        else
            value = (WIDTH+2)'(a) + (WIDTH+2)'(b);
        if (HALVE)
            value = (value + (WIDTH+2)'(1)) >>> 1;
        return limit(value);
    endfunction

    // ------------------------------------------------------------------------
    // Sums and differences
    // ------------------------------------------------------------------------

    logic signed [WIDTH-1:0] upper_i, upper_q, lower_i, lower_q;
    logic signed [WIDTH-1:0] sum_i, sum_q, difference_i, difference_q;
    logic signed [WIDTH-1:0] turned_i;

    assign upper_i = upper_in[2*WIDTH-1:WIDTH];
    assign upper_q = upper_in[WIDTH-1:0];
    assign lower_i = lower_in[2*WIDTH-1:WIDTH];
    assign lower_q = lower_in[WIDTH-1:0];

    assign sum_i        = combine(upper_i, lower_i, 1'b0, active);
    assign sum_q        = combine(upper_q, lower_q, 1'b0, active);
    assign difference_i = combine(upper_i, lower_i, 1'b1, active);
    assign difference_q = combine(upper_q, lower_q, 1'b1, active);

    // ------------------------------------------------------------------------
    // Lower path times +j
    // ------------------------------------------------------------------------

    assign turned_i = limit(-(WIDTH+2)'(difference_q));

    always_ff @(posedge clk) begin
        upper_out <= {sum_i, sum_q};
        if (rotate_lower)
            lower_out <= {turned_i, difference_i};
        else
            lower_out <= {difference_i, difference_q};
    end

endmodule
