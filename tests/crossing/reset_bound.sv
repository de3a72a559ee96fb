// ============================================================================
// reset_bound.sv : pl_ready after a core reset at every hclk phase
// ============================================================================

`timescale 1ns/1fs

module reset_bound;

    // ========================================================================
    // Settings
    // ========================================================================

    real   core_period = 0.8;
    real   hclk_period = 4.0;
    int    resets      = 400;
    int    bound       = 0;
    int    sync_bound  = 0;
    bit    late        = 1'b0;
    string table_path  = "";

    localparam int  RELEASE_TO_E8 = 11;
    localparam int  READY_LIMIT   = 200;
    localparam int  IDLE_HCLK     = 16;
    localparam real DRIVE_NS      = 0.1;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clk_core = 1'b0;
    logic hclk     = 1'b0;

    initial begin
        forever begin
            #(core_period / 2.0) clk_core = 1'b1;
            #(core_period / 2.0) clk_core = 1'b0;
        end
    end

    // A stretch set by the sequence below lengthens the next low phase of
    // hclk once, which moves every later hclk edge against clk_core.
    real hclk_stretch = 0.0;

    initial begin
        real stretch;
        #(1.337);
        forever begin
            hclk = 1'b1;
            #(hclk_period / 2.0);
            hclk         = 1'b0;
            stretch      = hclk_stretch;
            hclk_stretch = 0.0;
            #(hclk_period / 2.0 + stretch);
        end
    end

    longint  core_edges     = 0;
    realtime core_edge_time = 0;
    realtime hclk_edge_time = 0;

    always @(posedge clk_core) begin
        core_edges++;
        core_edge_time = $realtime;
    end

    always @(posedge hclk)
        hclk_edge_time = $realtime;

    // ========================================================================
    // Design
    // ========================================================================

    logic rst_core_n = 1'b0;
    logic hresetn    = 1'b0;
    logic pl_ready;

    marietta_dmx dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (),
        .pl_data       (8'h00),
        .pl_band       (2'b00),
        .pl_sos        (1'b0),
        .pl_valid      (1'b0),
        .pl_ready      (pl_ready),
        .dac_sample0   (),
        .dac_sample1   (),
        .dac_valid     (),
        .dac_strobe    (3'd0),
        .dac_level     (5'd9),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'h0000),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hready    (1'b1),
        .ahb_hwdata    (32'h0),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     ()
    );

    // ========================================================================
    // Late first stages
    // ========================================================================

    // With +late every synchronizer of the crossing takes a change of its
    // input one receiving edge late, as a metastable first stage that
    // settles to the old value would. The first stage is forced to its old
    // value just after the edge and released before the next one, where it
    // takes its input again.
    `define LATE_FIRST_STAGE(held, sync)                                    \
        bit held = 1'b0;                                                    \
        always @(posedge sync.clk) begin                                    \
            if (held) begin                                                 \
                held = 1'b0;                                                \
            end else if (late && sync.reset === 1'b0                        \
                         && sync.d !== sync.first_stage) begin              \
                logic previous;                                             \
                previous = sync.first_stage;                                \
                held     = 1'b1;                                            \
                #(0.001);                                                   \
                force sync.first_stage = previous;                          \
                @(negedge sync.clk);                                        \
                release sync.first_stage;                                   \
            end                                                             \
        end

    `LATE_FIRST_STAGE(core_reset_held, dut.u_ahb_regs.u_core_reset_sync)
    `LATE_FIRST_STAGE(ack_held, dut.u_ahb_regs.u_ack_sync)
    `LATE_FIRST_STAGE(request_held, dut.u_core_port.u_request_sync)

    // ========================================================================
    // Edges after each release
    // ========================================================================

    bit      measuring    = 1'b0;
    realtime hclk_times   [$];
    realtime div4_times   [$];
    realtime request_time = -1.0;
    realtime load_time    = -1.0;

    always @(posedge hclk)
        if (measuring)
            hclk_times.push_back($realtime);

    always @(posedge dut.clk_div4)
        if (measuring)
            div4_times.push_back($realtime);

    always @(posedge dut.u_ahb_regs.cross_req)
        if (measuring && request_time < 0.0)
            request_time = $realtime;

    always @(negedge dut.u_core_port.port_closed)
        if (measuring && load_time < 0.0)
            load_time = $realtime;

    function automatic int edges_within(ref realtime times [$], input realtime after, input realtime upto);
        int count;
        count = 0;
        foreach (times[i])
            if (times[i] > after && times[i] <= upto)
                count++;
        return count;
    endfunction

    function automatic realtime last_edge_before(ref realtime times [$], input realtime moment);
        realtime found;
        found = -1.0;
        foreach (times[i])
            if (times[i] < moment)
                found = times[i];
        return found;
    endfunction

    // ========================================================================
    // Results
    // ========================================================================

    int      file             = 0;
    int      faults           = 0;
    int      worst            = -1;
    bit      coincident       = 1'b0;
    int      coincident_count = -1;
    int      histogram        [int];
    realtime phase_from       [int];
    realtime phase_to         [int];

    function automatic void fault(input string text);
        if (faults < 10)
            $display("RESET BOUND FAIL: %s", text);
        faults++;
    endfunction

    // ========================================================================
    // One core reset
    // ========================================================================

    task automatic core_reset(input int index, input realtime aim);
        longint  release_edge;
        longint  e8_edge;
        longint  ready_edge;
        realtime e8_time;
        realtime target;
        realtime first_hclk;
        realtime delta;
        realtime stretch;
        realtime div4_before;
        int      ahead;
        int      count;
        int      request_edges;
        int      load_edges;

        // Assertion with the handshake at rest, seen by the hclk side
        @(posedge clk_core);
        #(DRIVE_NS);
        if (dut.cross_req !== 1'b0 || dut.cross_ack !== 1'b0 || dut.u_ahb_regs.ack_seen !== 1'b0)
            fault($sformatf("reset %0d: the handshake is not at rest before the reset", index));
        rst_core_n = 1'b0;
        repeat (3) @(posedge hclk);

        // Release edge far enough ahead that the moved hclk edges are in
        // place a whole hclk period before E8
        ahead = $ceil((4.0 * hclk_period + 1.0 + core_period) / core_period) - RELEASE_TO_E8;
        if (ahead < 4)
            ahead = 4;
        release_edge = core_edges + ahead;
        target       = core_edge_time + (ahead + RELEASE_TO_E8) * core_period + aim;
        stretch      = target - hclk_edge_time;
        stretch      = stretch - $floor(stretch / hclk_period) * hclk_period;
        hclk_stretch = stretch;

        // Release
        hclk_times.delete();
        div4_times.delete();
        request_time = -1.0;
        load_time    = -1.0;
        do begin
            @(posedge clk_core);
            #(DRIVE_NS);
        end while (core_edges < release_edge);
        measuring  = 1'b1;
        rst_core_n = 1'b1;

        // E8 and the rise of pl_ready, sampled half a cycle after each edge
        e8_edge    = -1;
        ready_edge = -1;
        e8_time    = 0;
        while (ready_edge < 0 && core_edges < release_edge + READY_LIMIT) begin
            @(negedge clk_core);
            if (e8_edge < 0 && dut.reset_core === 1'b0) begin
                e8_edge = core_edges;
                e8_time = core_edge_time;
            end
            if (e8_edge >= 0 && pl_ready === 1'b1)
                ready_edge = core_edges;
        end
        repeat (IDLE_HCLK) @(posedge hclk);
        measuring = 1'b0;

        if (e8_edge < 0 || ready_edge < 0) begin
            fault($sformatf("reset %0d: %s within %0d core cycles of the release", index,
                            e8_edge < 0 ? "no E8" : "no pl_ready", READY_LIMIT));
            return;
        end

        // Phase of the first hclk edge after E8, and the path to the load
        first_hclk = -1.0;
        foreach (hclk_times[i])
            if (first_hclk < 0.0 && hclk_times[i] > e8_time)
                first_hclk = hclk_times[i];
        delta         = first_hclk - e8_time;
        count         = int'(ready_edge - e8_edge);
        request_edges = edges_within(hclk_times, e8_time, request_time);
        load_edges    = edges_within(div4_times, request_time, load_time);
        div4_before   = last_edge_before(div4_times, request_time);

        // Checks
        if (e8_edge - release_edge != RELEASE_TO_E8)
            fault($sformatf("reset %0d: E8 at core edge %0d after the release, expected %0d", index,
                            e8_edge - release_edge, RELEASE_TO_E8));
        if (count > bound)
            fault($sformatf("reset %0d: pl_ready %0d core cycles after E8, bound %0d, first hclk edge %0.3f ns after E8",
                            index, count, bound, delta));
        if (!late && count > sync_bound)
            fault($sformatf("reset %0d: pl_ready %0d core cycles after E8, %0d with two edges per synchronizer, first hclk edge %0.3f ns after E8",
                            index, count, sync_bound, delta));

        // Counts by phase
        if (count > worst)
            worst = count;
        if (coincident) begin
            coincident_count = count;
        end else if (!histogram.exists(count)) begin
            histogram[count]  = 1;
            phase_from[count] = delta;
            phase_to[count]   = delta;
        end else begin
            histogram[count]++;
            if (delta < phase_from[count])
                phase_from[count] = delta;
            if (delta > phase_to[count])
                phase_to[count] = delta;
        end

        if (file != 0)
            $fdisplay(file, "%0d\t%0.6f\t%0d\t%0.6f\t%0d\t%0.6f\t%0d\t%0d\t%0d",
                      index, delta, int'($floor(delta / core_period)),
                      delta - $floor(delta / core_period) * core_period,
                      request_edges, request_time - div4_before, load_edges, int'(e8_edge - release_edge), count);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("table=%s", table_path));
        late = $test$plusargs("late");
        if (!$value$plusargs("bound=%d", bound) || !$value$plusargs("sync_bound=%d", sync_bound)) begin
            $display("RESET BOUND FAIL: +bound and +sync_bound are needed");
            $error("no bound");
            $finish;
        end
        if (table_path != "") begin
            file = $fopen(table_path, "w");
            if (file == 0)
                fault($sformatf("cannot write %s", table_path));
            else
                $fdisplay(file, "reset\tdelta_ns\tcore_cycle\toffset_ns\trequest_hclk_edges\trequest_after_div4_ns\tload_div4_edges\te8_edges\tcount");
        end
        $display("core period %0.6f ns, hclk period %0.3f ns, %0d resets, %s first stages",
                 core_period, hclk_period, resets, late ? "late" : "plain");

        // Both resets from power-up, then the hclk side settles.
        repeat (4) @(posedge hclk);
        #(0.4);
        hresetn = 1'b1;
        repeat (8) @(posedge clk_core);
        #(DRIVE_NS);
        rst_core_n = 1'b1;
        repeat (40) @(posedge hclk);
        if (pl_ready !== 1'b1)
            fault("pl_ready low after power-up");

        // The first hclk edge after E8 at every offset of one hclk period,
        // then once with an hclk edge at E8 itself
        for (int index = 0; index < resets; index++)
            core_reset(index, hclk_period * (index + 0.5) / resets);
        coincident = 1'b1;
        core_reset(resets, hclk_period);

        if (file != 0)
            $fclose(file);
        foreach (histogram[count])
            $display("count %0d: %0d resets, first hclk edge %0.3f to %0.3f ns after E8", count, histogram[count],
                     phase_from[count], phase_to[count]);
        $display("coincident hclk edge at E8: count %0d", coincident_count);
        $display("worst %0d core cycles from E8 to pl_ready, bound %0d, %0d with two edges per synchronizer",
                 worst, bound, sync_bound);
        if (faults == 0) begin
            $display("RESET BOUND PASS");
        end else begin
            $display("RESET BOUND FAIL: %0d faults", faults);
            $error("%0d faults", faults);
        end
        $finish;
    end

endmodule
