// ============================================================================
// dmx_ifft_commutator.sv : delay commutator with flop lines
// ============================================================================

module dmx_ifft_commutator #(
    parameter int DEPTH = 32,
    parameter int WIDTH = 40
) (
    input  logic             clk,
    input  logic             swap,
    input  logic [WIDTH-1:0] upper_in,
    input  logic [WIDTH-1:0] lower_in,
    output logic [WIDTH-1:0] upper_out,
    output logic [WIDTH-1:0] lower_out
);

    logic [WIDTH-1:0] lower_delayed;
    logic [WIDTH-1:0] upper_switched;

    dmx_ifft_delay_line #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_lower_line (
        .clk      (clk),
        .data_in  (lower_in),
        .data_out (lower_delayed)
    );

    assign upper_switched = swap ? lower_delayed : upper_in;
    assign lower_out      = swap ? upper_in : lower_delayed;

    dmx_ifft_delay_line #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_upper_line (
        .clk      (clk),
        .data_in  (upper_switched),
        .data_out (upper_out)
    );

endmodule
