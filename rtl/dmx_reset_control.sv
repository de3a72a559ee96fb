// ============================================================================
// dmx_reset_control.sv : core, div2 and div4 domain resets
// ============================================================================

module dmx_reset_control (
    input  logic       clk,
    input  logic       reset_divider,
    input  logic [1:0] core_phase,
    output logic       reset_core,
    output logic       reset_div2,
    output logic       reset_div4
);

    logic divider_turned;

    // Release at the second div4 edge after the divider starts, so the
    // divided domains see two edges with their reset still asserted.
    always_ff @(posedge clk) begin
        if (reset_divider) begin
            divider_turned <= 1'b0;
            reset_core     <= 1'b1;
            reset_div2     <= 1'b1;
            reset_div4     <= 1'b1;
        end else if (core_phase == 2'd3) begin
            divider_turned <= 1'b1;
            if (divider_turned) begin
                reset_core <= 1'b0;
                reset_div2 <= 1'b0;
                reset_div4 <= 1'b0;
            end
        end
    end

endmodule
