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

    // ------------------------------------------------------------------------
    // Other uses of the expected words
    // ------------------------------------------------------------------------

    // Recording stores each pair as the expected word of its index, and
    // counting only counts the pairs.
    bit recording = 1'b0;
    bit counting  = 1'b0;

    // Final clip against a recorded stream: the words hold y >>> 6 at limit
    // 8191, and a limit c gives clip(y, c) >>> 6, which equals y >>> 6 held
    // between -c >>> 6 and c >>> 6, because the shift is monotonic. While a
    // change is open, each pair matches the old or the new limit, and a pair
    // that only the new one explains ends the old one.
    bit      clipping     = 1'b0;
    int      clip_old     = 8191;
    int      clip_new     = 8191;
    bit      clip_open    = 1'b0;
    bit      clip_switched = 1'b0;
    int      clip_faults  = 0;
    int      switch_index = -1;
    int      open_index   = -1;
    string   clip_first   = "";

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
                if (index < expected_length && recording) begin
                    expected[index] = {dac_sample0, dac_sample1};
                end else if (index < expected_length && clipping) begin
                    compared++;
                    check_clip();
                end else if (index < expected_length && !counting) begin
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

    function automatic logic [7:0] clip_sample(input logic [7:0] sample, input int limit);
        int value;
        int high;
        int low;
        value = int'($signed(sample));
        high  = limit >>> 6;
        low   = (-limit) >>> 6;
        return 8'((value > high) ? high : (value < low) ? low : value);
    endfunction

    function automatic logic [15:0] clip_pair(input int limit);
        return {clip_sample(expected[index][15:8], limit), clip_sample(expected[index][7:0], limit)};
    endfunction

    function automatic void check_clip();
        logic [15:0] pair;
        logic [15:0] old_pair;
        logic [15:0] new_pair;
        bit old_fits;
        bit new_fits;
        bit fits;
        string fault;
        pair     = {dac_sample0, dac_sample1};
        old_pair = clip_pair(clip_old);
        new_pair = clip_pair(clip_new);
        old_fits = pair === old_pair;
        new_fits = pair === new_pair;
        if (!clip_open || clip_switched)
            fits = new_fits;
        else
            fits = old_fits || new_fits;
        if (clip_open && !clip_switched && new_fits && !old_fits) begin
            clip_switched = 1'b1;
            switch_index  = index;
        end
        if (fits)
            return;
        fault = $sformatf("pair %0d at %0.3f ns is %0d %0d, limit %0d gives %0d %0d and limit %0d gives %0d %0d (unclipped %0d %0d)%s",
                          index, $realtime, $signed(pair[15:8]), $signed(pair[7:0]),
                          clip_old, $signed(old_pair[15:8]), $signed(old_pair[7:0]),
                          clip_new, $signed(new_pair[15:8]), $signed(new_pair[7:0]),
                          $signed(expected[index][15:8]), $signed(expected[index][7:0]),
                          !clip_open ? ", no change open" :
                          clip_switched ? $sformatf(", new limit since pair %0d", switch_index) : "");
        if (clip_faults < 8)
            $display("final clip: %s", fault);
        if (clip_faults == 0)
            clip_first = fault;
        clip_faults++;
        if (mismatches == 0) begin
            first_index    = index;
            first_expected = new_pair;
            first_observed = pair;
            first_time     = $realtime;
        end
        mismatches++;
    endfunction

    // A limit change begins with its register write and ends once the copy
    // has loaded it.
    function automatic void open_clip(input int limit);
        clip_new      = limit;
        clip_open     = 1'b1;
        clip_switched = 1'b0;
        switch_index  = -1;
        open_index    = index;
    endfunction

    function automatic void close_clip();
        clip_old  = clip_new;
        clip_open = 1'b0;
    endfunction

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
        recording       = 1'b0;
        counting        = 1'b0;
        clipping        = 1'b0;
    endtask

    // Pairs that are counted only, or recorded as the expected words
    task automatic count_pairs(input int count, input bit record);
        expected_length = count;
        counting        = !record;
        recording       = record;
        clipping        = 1'b0;
    endtask

    // Recorded pairs compared through a final clip that starts at limit
    task automatic compare_clipped(input int limit);
        recording     = 1'b0;
        counting      = 1'b0;
        clipping      = 1'b1;
        clip_old      = limit;
        clip_new      = limit;
        clip_open     = 1'b0;
        clip_switched = 1'b0;
        clip_faults   = 0;
        clip_first    = "";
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
