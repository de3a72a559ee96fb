// ============================================================================
// clip_monitor.sv : converter pairs recorded, then checked against final clip
// ============================================================================

module clip_monitor #(
    parameter int DEPTH = 16384
) (
    input logic       clk, dac_valid,
    input logic [7:0] dac_sample0, dac_sample1
);

    // Reference pair {dac_sample0, dac_sample1} at FINAL_CLIP 8191
    logic [15:0] reference [0:DEPTH-1];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    typedef enum {IDLE, RECORD, CHECK} mode_t;
    mode_t mode = IDLE;

    bit started = 1'b0;
    int pairs = 0, index = 0, gaps = 0, compared = 0;

    // The limit in force and the one written last. A change stays open from
    // its register write until the copy has taken it, and the first pair
    // that only the new limit explains ends the old one.
    int    limit_old = 8191, limit_new = 8191;
    bit    change_open = 1'b0, switched = 1'b0;
    int    switch_index = -1, open_index = -1;
    int    faults = 0;
    string first_fault = "";

    // ------------------------------------------------------------------------
    // Sampling at the falling edge
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (mode != IDLE && !started && dac_valid)
            started = 1'b1;
        if (started && index < pairs) begin
            if (!dac_valid)
                gaps++;
            else if (mode == RECORD)
                reference[index++] = {dac_sample0, dac_sample1};
            else
                judge({dac_sample0, dac_sample1});
        end
    end

    // y >>> 6 held between -c >>> 6 and c >>> 6, which equals clip(y, c) >>> 6
    // because the shift is monotonic
    function automatic logic [7:0] clipped(input logic [7:0] sample, input int limit);
        int value;
        value = int'($signed(sample));
        if (value > (limit >>> 6))
            value = limit >>> 6;
        if (value < ((-limit) >>> 6))
            value = (-limit) >>> 6;
        return 8'(value);
    endfunction

    function automatic logic [15:0] expected(input int entry, input int limit);
        return {clipped(reference[entry][15:8], limit), clipped(reference[entry][7:0], limit)};
    endfunction

    function automatic void judge(input logic [15:0] pair);
        logic [15:0] old_pair;
        logic [15:0] new_pair;
        bit          old_match;
        bit          new_match;
        old_pair  = expected(index, limit_old);
        new_pair  = expected(index, limit_new);
        old_match = pair === old_pair;
        new_match = pair === new_pair;
        compared++;
        if (change_open && !switched && new_match && !old_match) begin
            switched     = 1'b1;
            switch_index = index;
        end

        // The old limit is allowed only while the change is open and no pair
        // has shown the new one yet.
        if (!new_match && !(old_match && change_open && !switched)) begin
            if (faults < 8)
                $display("final clip: pair %0d at %0.3f ns is %0d %0d, limit %0d gives %0d %0d, limit %0d gives %0d %0d%s",
                         index, $realtime, $signed(pair[15:8]), $signed(pair[7:0]),
                         limit_old, $signed(old_pair[15:8]), $signed(old_pair[7:0]),
                         limit_new, $signed(new_pair[15:8]), $signed(new_pair[7:0]),
                         !change_open ? ", no change open" :
                         switched ? $sformatf(", new limit since pair %0d", switch_index) : "");
            if (faults == 0)
                first_fault = $sformatf("pair %0d at %0.3f ns is %h, limit %0d gives %h and limit %0d gives %h",
                                        index, $realtime, pair, limit_old, old_pair, limit_new, new_pair);
            faults++;
        end
        index++;
    endfunction

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // Records count pairs from the next valid one on.
    task automatic record(input int count);
        if (count > DEPTH)
            $fatal(1, "clip_monitor: %0d pairs, more than DEPTH %0d", count, DEPTH);
        pairs = count;
        restart(RECORD);
    endtask

    // Checks the recorded pairs from the next valid one on, at limit.
    task automatic check(input int limit);
        limit_old   = limit;
        limit_new   = limit;
        change_open = 1'b0;
        compared    = 0;
        faults      = 0;
        first_fault = "";
        restart(CHECK);
    endtask

    task automatic stop();
        restart(IDLE);
    endtask

    function automatic void restart(input mode_t next);
        mode    = next;
        started = 1'b0;
        index   = 0;
        gaps    = 0;
    endfunction

    function automatic void open_change(input int limit);
        limit_new    = limit;
        change_open  = 1'b1;
        switched     = 1'b0;
        switch_index = -1;
        open_index   = index;
    endfunction

    function automatic void close_change();
        limit_old   = limit_new;
        change_open = 1'b0;
    endfunction

    // Recorded pairs that a limit changes, to show that the check can tell
    // the limits apart
    function automatic int changed_by(input int limit);
        int count;
        count = 0;
        for (int entry = 0; entry < pairs; entry++)
            count += int'(expected(entry, limit) != reference[entry]);
        return count;
    endfunction

    function automatic bit done();
        return started && index >= pairs;
    endfunction

endmodule
