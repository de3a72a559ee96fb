// ============================================================================
// ring_trace.sv : ring state of each band at its first underruns
// ============================================================================

module ring_trace (
    input logic        clk_div4,
    input logic [1:0]  band,
    input logic [15:0] underruns,
    input logic [3:0]  slot_used,
    input logic [3:0]  slot_closed,
    input logic [15:0] slot_count,
    input logic [15:0] slot_pending,
    input logic [1:0]  cursor,
    input logic [1:0]  next_slot,
    input logic [2:0]  next_index,
    input logic        in_symbol
);

    localparam int REPORTED = 3;

    int          reported = 0;
    logic [15:0] previous = 16'd0;
    longint      cycle = 0;

    // Slot s as count/pending and state: F free, O open, C closed
    function automatic string slot_text(input int s);
        string state;
        state = !slot_used[s] ? "F" : (slot_closed[s] ? "C" : "O");
        return $sformatf("%s%0d/%0d", state, slot_count[4 * s +: 4], slot_pending[4 * s +: 4]);
    endfunction

    always @(posedge clk_div4) begin
        cycle <= cycle + 1;
        previous <= underruns;
        if (!$isunknown(underruns) && underruns != previous && underruns != 16'd0 && reported < REPORTED) begin
            reported <= reported + 1;
            $display("RING band %0d div4 cycle %0d underruns %0d slots %s %s %s %s cursor %0d read %0d.%0d",
                     band, cycle, underruns, slot_text(0), slot_text(1), slot_text(2), slot_text(3),
                     cursor, next_slot, next_index);
        end
    end

endmodule

module mapper_trace (
    input logic       clk_div4,
    input logic [3:0] alloc_request,
    input logic [3:0] alloc_grant
);

    longint cycle = 0;
    int     waited = 0;

    // Every grant, with the cycles that its request waited beyond the first
    always @(posedge clk_div4) begin
        cycle <= cycle + 1;
        if (alloc_grant != 4'd0) begin
            $display("GRANT div4 cycle %0d band %b waited %0d", cycle, alloc_grant, waited);
            waited <= 0;
        end else if (alloc_request != 4'd0) begin
            waited <= waited + 1;
        end
    end

endmodule

bind dmx_symbol_buffer ring_trace u_ring_trace (
    .clk_div4     (clk_div4),
    .band         (BAND),
    .underruns    (underruns),
    .slot_used    (slot_used),
    .slot_closed  (slot_closed),
    .slot_count   ({slot_count[3], slot_count[2], slot_count[1], slot_count[0]}),
    .slot_pending ({slot_pending[3], slot_pending[2], slot_pending[1], slot_pending[0]}),
    .cursor       (cursor),
    .next_slot    (next_slot),
    .next_index   (next_index),
    .in_symbol    (in_symbol)
);

bind dmx_buffer_bank mapper_trace u_mapper_trace (
    .clk_div4      (clk_div4),
    .alloc_request (alloc_request),
    .alloc_grant   (alloc_grant)
);
