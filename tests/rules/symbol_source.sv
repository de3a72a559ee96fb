// ============================================================================
// symbol_source.sv : payload source of whole symbols in a set order
// ============================================================================

module symbol_source #(
    parameter int DEPTH = 1 << 18
) (
    input  logic       clk, pl_ready,
    output logic [7:0] pl_data,
    output logic [1:0] pl_band,
    output logic       pl_sos, pl_valid,
    output logic [63:0] symbols_sent
);

    logic source_valid;

    payload_source #(.DEPTH(DEPTH)) u_source (.clk, .pl_ready, .pl_data, .pl_band, .pl_sos, .pl_valid (source_valid),
                                              .symbols_sent);

    // With lower_on_stall set, pl_valid is low in every cycle in which
    // pl_ready is low. The byte stays in the source, which sees the stall as
    // a hold, and is offered again once pl_ready is high. pl_ready is taken
    // at the drive offset, so that pl_valid changes with the other inputs.
    bit   lower_on_stall = 1'b0;
    logic ready_now      = 1'b0;

    always @(posedge clk) begin
        #(u_source.DRIVE_NS);
        ready_now = pl_ready;
    end

    assign pl_valid = source_valid & (ready_now | ~lower_on_stall);

    // Symbols of the bands in order, bytes[b] bytes for each symbol of band
    // b. Bytes come from a hash of the position, so that abandon(0) replays
    // exactly the same stream.
    task automatic fill(input int order [$], input int bytes [4]);
        int          position;
        int          total;
        logic [31:0] hash;
        total = 0;
        foreach (order[s])
            total += bytes[order[s]];
        if (total > DEPTH)
            $fatal(1, "symbol_source: %0d bytes, more than DEPTH %0d", total, DEPTH);

        u_source.abandon(0);
        position = 0;
        foreach (order[s]) begin
            for (int b = 0; b < bytes[order[s]]; b++) begin
                hash = 32'(position) * 32'h9E37_79B1;
                u_source.stream[position] = {1'b0, b == 0, 2'(order[s]), hash[23:16] ^ hash[31:24]};
                position++;
            end
        end
        u_source.length       = position;
        u_source.stop_at      = position;
        u_source.band_sent    = '{0, 0, 0, 0};
        u_source.held_run     = 0;
        u_source.longest_held = 0;
    endtask

endmodule
