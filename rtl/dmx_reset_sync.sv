// ============================================================================
// dmx_reset_sync.sv : core reset synchronizer, active-high output
// ============================================================================

module dmx_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    // Asynchronous assertion, synchronous release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The plain third stage puts assertion on a timed path as well.
    always_ff @(posedge clk) begin
        reset <= !second_stage;
    end

endmodule
