// ============================================================================
// dmx_clock_gen.sv : div2 and div4 clock gates and phase
// ============================================================================

module dmx_clock_gen (
    input  logic       clk_core,
    input  logic       reset,
    input  logic       test_mode,
    output logic       clk_div2,
    output logic       clk_div4,
    output logic [1:0] core_phase,
    output logic       div2_first
);

    logic div2_enable;
    logic div4_enable;

    // Phase counter and gate enables
    // Each enable is registered one cycle ahead, so it is high during the
    // core cycle that ends on the edge the gate must pass.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            core_phase  <= 2'd0;
            div2_enable <= 1'b0;
            div4_enable <= 1'b0;
        end else begin
            core_phase  <= core_phase + 2'd1;
            div2_enable <= !core_phase[0];
            div4_enable <= (core_phase == 2'd2);
        end
    end

    // Gates at the core root
    dmx_clock_gate u_div2_gate (
        .clk         (clk_core),
        .enable      (div2_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_div2)
    );

    dmx_clock_gate u_div4_gate (
        .clk         (clk_core),
        .enable      (div4_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_div4)
    );

    // First div2 cycle of each div4 period
    always_ff @(posedge clk_div2) begin
        div2_first <= (core_phase == 2'd3);
    end

endmodule
