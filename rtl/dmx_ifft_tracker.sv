// ============================================================================
// dmx_ifft_tracker.sv : symbol position at a stage input
// ============================================================================

module dmx_ifft_tracker (
    input  logic       clk,
    input  logic       reset,
    input  logic       load,
    input  logic [1:0] load_size,
    output logic       valid,
    output logic [8:0] position,
    output logic [1:0] size
);

    logic [8:0] last_position;

    assign last_position = 9'((32 << size) - 1);

    always_ff @(posedge clk) begin
        if (reset) begin
            valid    <= 1'b0;
            position <= '0;
            size     <= '0;
        end else if (load) begin
            valid    <= 1'b1;
            position <= '0;
            size     <= load_size;
        end else if (valid) begin
            if (position == last_position)
                valid <= 1'b0;
            position <= position + 9'd1;
        end
    end

endmodule
