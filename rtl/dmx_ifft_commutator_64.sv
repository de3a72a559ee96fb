// ============================================================================
// dmx_ifft_commutator_64.sv : second commutator in two 64x64 register files
// ============================================================================

module dmx_ifft_commutator_64 (
    input  logic        clk,
    input  logic        reset,
    input  logic        swap,
    input  logic [39:0] upper_in,
    input  logic [39:0] lower_in,
    output logic [39:0] upper_out,
    output logic [39:0] lower_out
);

    // The read address leads the write address by one, so the registered
    // read data is exactly 64 cycles old. Bits 63:40 of each word are unused.
    logic [5:0]  address;
    logic [5:0]  read_address;
    logic [63:0] lower_word;
    logic [63:0] upper_word;
    logic [39:0] lower_delayed;
    logic [39:0] upper_switched;

    always_ff @(posedge clk) begin
        if (reset)
            address <= '0;
        else
            address <= address + 6'd1;
    end

    assign read_address   = address + 6'd1;
    assign lower_delayed  = lower_word[39:0];
    assign upper_switched = swap ? lower_delayed : upper_in;
    assign lower_out      = swap ? upper_in : lower_delayed;
    assign upper_out      = upper_word[39:0];

    dmx_regfile_64x64 u_lower_line (
        .write_clk     (clk),
        .write_enable  (1'b1),
        .write_address (address),
        .write_data    ({24'd0, lower_in}),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (lower_word)
    );

    dmx_regfile_64x64 u_upper_line (
        .write_clk     (clk),
        .write_enable  (1'b1),
        .write_address (address),
        .write_data    ({24'd0, upper_switched}),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (upper_word)
    );

endmodule
