// ============================================================================
// dmx_ifft_commutator_128.sv : first commutator in one 128x64 register file
// ============================================================================

module dmx_ifft_commutator_128 (
    input  logic        clk,
    input  logic        reset,
    input  logic        swap,
    input  logic [31:0] upper_in,
    input  logic [31:0] lower_in,
    output logic [31:0] upper_out,
    output logic [31:0] lower_out
);

    // Both 128-deep lines share one word: the lower input line in bits 63:32,
    // the upper output line in bits 31:0. The read address leads the write
    // address by one, so the registered read data is exactly 128 cycles old.
    logic [6:0]  address;
    logic [63:0] read_data;
    logic [31:0] lower_delayed;
    logic [31:0] upper_switched;

    always_ff @(posedge clk) begin
        if (reset)
            address <= '0;
        else
            address <= address + 7'd1;
    end

    assign lower_delayed  = read_data[63:32];
    assign upper_switched = swap ? lower_delayed : upper_in;
    assign lower_out      = swap ? upper_in : lower_delayed;
    assign upper_out      = read_data[31:0];

    dmx_regfile_128x64 u_lines (
        .write_clk     (clk),
        .write_enable  (1'b1),
        .write_address (address),
        .write_data    ({lower_in, upper_switched}),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  (address + 7'd1),
        .read_data     (read_data)
    );

endmodule
