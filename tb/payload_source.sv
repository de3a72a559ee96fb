// ============================================================================
// payload_source.sv : payload stream source from a vector file
// ============================================================================

module payload_source #(
    parameter int DEPTH = 32768
) (
    input  logic        clk,
    input  logic        pl_ready,
    output logic [7:0]  pl_data,
    output logic [1:0]  pl_band,
    output logic        pl_sos,
    output logic        pl_valid,
    output logic [63:0] symbols_sent
);

    // Inputs change a little after the edge, clear of the design's own
    // clock, which passes through the test clock multiplexer.
    localparam real DRIVE_NS = 0.1;

    // Vector word: [10] start of symbol, [9:8] band, [7:0] byte
    logic [11:0] stream [0:DEPTH-1];

    int length   = 0;
    int position = 0;
    int stop_at  = 0;
    bit enabled  = 1'b0;
    bit noise    = 1'b0;

    int held_cycles = 0;
    int cycle       = 0;

    // Symbols of each band whose first byte has been taken since the load
    int band_sent [4] = '{0, 0, 0, 0};

    assign symbols_sent = {16'(band_sent[3]), 16'(band_sent[2]), 16'(band_sent[1]), 16'(band_sent[0])};

    // Current and longest run of cycles with a byte on offer and no pl_ready
    int held_run     = 0;
    int held_since   = 0;
    int longest_held = 0;

    logic ready_seen = 1'b0;

    always @(negedge clk)
        ready_seen = pl_ready;

    initial begin
        pl_data  = '0;
        pl_band  = '0;
        pl_sos   = 1'b0;
        pl_valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        #(DRIVE_NS);
        cycle++;

        if (pl_valid && ready_seen && !noise) begin
            if (stream[position][10])
                band_sent[stream[position][9:8]]++;
            position++;
        end

        if (noise) begin
            pl_valid = 1'($urandom);
            pl_data  = 8'($urandom);
            pl_band  = 2'($urandom);
            pl_sos   = 1'($urandom);
        end else if (pl_valid && !ready_seen) begin
            held_cycles++;
            if (held_run == 0)
                held_since = cycle;
            held_run++;
            if (held_run > longest_held)
                longest_held = held_run;
        end else if (enabled && position < stop_at && position < length) begin
            pl_valid = 1'b1;
            pl_sos   = stream[position][10];
            pl_band  = stream[position][9:8];
            pl_data  = stream[position][7:0];
        end else begin
            pl_valid = 1'b0;
        end
        if (!pl_valid || ready_seen)
            held_run = 0;
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // A new stream drops any byte still on offer from the last one.
    task automatic load(input string path, input int count);
        enabled  = 1'b0;
        noise    = 1'b0;
        pl_valid = 1'b0;
        for (int i = 0; i < DEPTH; i++)
            stream[i] = '0;
        $readmemh(path, stream);
        length       = count;
        position     = 0;
        stop_at      = count;
        band_sent    = '{0, 0, 0, 0};
        held_run     = 0;
        longest_held = 0;
    endtask

    // Symbols whose first byte has been taken
    function automatic int symbols_taken();
        int count;
        count = 0;
        for (int i = 0; i < position && i < length; i++)
            count += int'(stream[i][10]);
        return count;
    endfunction

    task automatic start();
        noise   = 1'b0;
        enabled = 1'b1;
    endtask

    // Drops the byte on offer, for a sink that has been reset.
    task automatic abandon(input int restart_at);
        enabled  = 1'b0;
        noise    = 1'b0;
        position = restart_at;
        pl_valid = 1'b0;
    endtask

    task automatic random_inputs(input bit on);
        noise   = on;
        enabled = 1'b0;
        if (!on)
            pl_valid = 1'b0;
    endtask

endmodule
