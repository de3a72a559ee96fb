// ============================================================================
// converter_monitor.sv : converter output checker and rate counter
// ============================================================================

module converter_monitor #(
    parameter int DEPTH = 65536
) (
    input  logic       clk,
    input  logic       dac_valid,
    input  logic [7:0] dac_sample0,
    input  logic [7:0] dac_sample1
);

    // Expected word: {dac_sample0, dac_sample1}
    logic [15:0] expected [0:DEPTH-1];

    int expected_length = 0;

    // ------------------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------------------

    bit      armed       = 1'b0;
    bit      started     = 1'b0;
    int      index       = 0;
    int      cycles      = 0;
    longint  edges       = 0;
    longint  start_edge  = 0;
    realtime start_time  = 0;

    // A second stream follows from pair split_at, once dac_valid has been
    // low for at least one cycle.
    int      split_at       = -1;
    bit      split_waiting  = 1'b0;
    bit      split_low_seen = 1'b0;
    int      split_faults   = 0;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int          gaps           = 0;
    int          compared       = 0;
    int          mismatches     = 0;
    int          first_index    = -1;
    logic [15:0] first_expected = '0;
    logic [15:0] first_observed = '0;
    realtime     first_time     = 0;

    // Rate window in core cycles after the start
    int window_from   = 0;
    int window_length = 0;
    int window_valid  = 0;

    // dac_valid while a reset holds the core
    bit      quiet_expected = 1'b0;
    int      quiet_faults   = 0;
    realtime quiet_time     = 0;

    int largest  = -256;
    int smallest = 256;

    // Pairs printed from the start, for diagnosis
    int trace = 0;

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------

    always @(posedge clk)
        edges++;

    // Outputs are sampled half a cycle after the edge that launched them.
    always @(negedge clk) begin
        if (quiet_expected && dac_valid) begin
            if (quiet_faults == 0)
                quiet_time = $realtime;
            quiet_faults++;
        end

        if (split_waiting) begin
            if (!dac_valid) begin
                split_low_seen = 1'b1;
            end else if (split_low_seen) begin
                split_waiting = 1'b0;
                started       = 1'b1;
                start_edge    = edges;
                start_time    = $realtime;
                cycles        = 0;
            end else begin
                if (trace > 0)
                    $display("after the first stream: valid %h %h", dac_sample0, dac_sample1);
                split_faults++;
            end
        end

        if (armed && !started && !split_waiting && dac_valid) begin
            started    = 1'b1;
            start_edge = edges;
            start_time = $realtime;
            index      = 0;
            cycles     = 0;
        end

        if (started) begin
            if (cycles >= window_from && cycles < window_from + window_length && dac_valid)
                window_valid++;
            cycles++;
            if (cycles <= trace)
                $display("pair %0d valid %b %h %h expected %h", index, dac_valid, dac_sample0, dac_sample1,
                         expected[index]);
            if (!dac_valid) begin
                if (index < expected_length)
                    gaps++;
            end else begin
                if (index < expected_length) begin
                    compared++;
                    if ({dac_sample0, dac_sample1} !== expected[index]) begin
                        if (mismatches == 0) begin
                            first_index    = index;
                            first_expected = expected[index];
                            first_observed = {dac_sample0, dac_sample1};
                            first_time     = $realtime;
                        end
                        mismatches++;
                    end
                end
                track(dac_sample0);
                track(dac_sample1);
                index++;
                if (index == split_at) begin
                    started        = 1'b0;
                    split_waiting  = 1'b1;
                    split_low_seen = 1'b0;
                end
            end
        end
    end

    function automatic void track(input logic [7:0] sample);
        int value;
        value = int'($signed(sample));
        if (value > largest)
            largest = value;
        if (value < smallest)
            smallest = value;
    endfunction

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    task automatic load(input string path, input int count);
        for (int i = 0; i < DEPTH; i++)
            expected[i] = '0;
        $readmemh(path, expected);
        expected_length = count;
    endtask

    // Compares from the next valid pair on, and counts valid cycles from
    // cycle from of the stream for length cycles.
    task automatic arm(input int from, input int length);
        armed         = 1'b1;
        started       = 1'b0;
        index         = 0;
        cycles        = 0;
        gaps          = 0;
        compared      = 0;
        mismatches    = 0;
        first_index   = -1;
        window_from   = from;
        window_length = length;
        window_valid  = 0;
        largest       = -256;
        smallest      = 256;
        split_at      = -1;
        split_waiting = 1'b0;
        split_faults  = 0;
    endtask

    task automatic disarm();
        armed   = 1'b0;
        started = 1'b0;
    endtask

    function automatic bit done();
        return index >= expected_length;
    endfunction

    // Band sample of the stream now at the ports, four pairs a sample
    function automatic int band_index();
        return started ? int'((edges - start_edge) / 4) : -1;
    endfunction

endmodule
