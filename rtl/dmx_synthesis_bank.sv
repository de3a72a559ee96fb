// ============================================================================
// dmx_synthesis_bank.sv : eight-branch polyphase synthesis filter bank
// ============================================================================

module dmx_synthesis_bank
    import dmx_bank_coefficients::*;
#(
    parameter int FILTER_TAPS = 3
) (
    input  logic         clk,
    input  logic         reset,
    input  logic [127:0] sample_in,
    input  logic         valid_in,
    input  logic         first_in,
    input  logic         last_in,
    output logic [111:0] sample_out,
    output logic         valid_out,
    output logic         first_out,
    output logic         last_out
);

    logic [7:0][BRANCH_WIDTH-1:0] branch_value;

    // ------------------------------------------------------------------------
    // Tags and block parity
    // ------------------------------------------------------------------------

    // Stages: 0 input, 1 to 4 rotator, 5 branch sum, 6 output register.
    logic [6:0] valid_stage;
    logic [6:0] first_stage;
    logic [6:0] last_stage;
    logic [5:0] odd_stage;
    logic       odd_next;

    assign valid_stage[0] = valid_in;
    assign first_stage[0] = first_in;
    assign last_stage[0]  = last_in;

    always_ff @(posedge clk) begin
        if (reset) begin
            odd_next           <= 1'b0;
            odd_stage[5:1]     <= '0;
            valid_stage[6:1]   <= '0;
            first_stage[6:1]   <= '0;
            last_stage[6:1]    <= '0;
        end else begin
            odd_next           <= valid_in & ~odd_next;
            odd_stage[5:1]     <= odd_stage[4:0];
            valid_stage[6:1]   <= valid_stage[5:0];
            first_stage[6:1]   <= first_stage[5:0];
            last_stage[6:1]    <= last_stage[5:0];
        end
    end

    // The first block of a stream is even.
    assign odd_stage[0] = valid_in & odd_next;

    assign valid_out = valid_stage[6];
    assign first_out = first_stage[6];
    assign last_out  = last_stage[6];

    // ------------------------------------------------------------------------
    // Branch inputs
    // ------------------------------------------------------------------------

    dmx_bank_rotator u_rotator (
        .clk          (clk),
        .sample_in    (sample_in),
        .branch_value (branch_value)
    );

    // ------------------------------------------------------------------------
    // Branch filters
    // ------------------------------------------------------------------------

    for (genvar branch = 0; branch < 8; branch++) begin : g_branch
        dmx_bank_branch #(
            .FILTER_TAPS (FILTER_TAPS),
            .BRANCH      (branch)
        ) u_branch (
            .clk    (clk),
            .value  (branch_value[branch]),
            .odd    (odd_stage[5]),
            .sample (sample_out[14*branch +: 14])
        );
    end

endmodule
