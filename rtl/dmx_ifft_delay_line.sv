// ============================================================================
// dmx_ifft_delay_line.sv : flop delay line without reset
// ============================================================================

module dmx_ifft_delay_line #(
    parameter int DEPTH = 1,
    parameter int WIDTH = 40
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // Every second tap holds its word inverted. The kit's flops have only an
    // inverted output, so each flop then drives the next without an inverter.
    logic [WIDTH-1:0] taps [DEPTH];

    always_ff @(posedge clk) begin
        taps[0] <= data_in;
        for (int index = 1; index < DEPTH; index++)
            taps[index] <= ~taps[index-1];
    end

    assign data_out = DEPTH % 2 == 1 ? taps[DEPTH-1] : ~taps[DEPTH-1];

endmodule
