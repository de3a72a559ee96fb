// ============================================================================
// dmx_playback_control.sv : common start of the bands and tx_active
// ============================================================================

module dmx_playback_control (
    input  logic       clk_div4,
    input  logic       reset_div4,
    input  logic [3:0] start_idle,
    input  logic [3:0] start_ready,
    input  logic [3:0] ring_full,
    input  logic [3:0] playing_early,
    output logic [3:0] start,
    output logic       tx_active
);

    logic [3:0] holding;
    logic       all_ready;

    // Start check
    // An enabled band that is not playing holds back every start until it has
    // a ready symbol itself, so bands enabled together start in one cycle. A
    // band whose ring is full starts alone, since it can take no symbol that
    // would let the others start.
    assign holding   = start_idle & ~start_ready;
    assign all_ready = (holding == 4'd0);
    assign start     = start_ready & ({4{all_ready}} | ring_full);

    // Output activity
    always_ff @(posedge clk_div4) begin
        if (reset_div4)
            tx_active <= 1'b0;
        else
            tx_active <= |playing_early;
    end

endmodule
