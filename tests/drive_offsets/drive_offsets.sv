// ============================================================================
// drive_offsets.sv : bench input changes against their clock edges
// ============================================================================

`timescale 1ns/1ps

module drive_offsets;

    localparam int GROUPS = 3;

    localparam int STREAM  = 0;
    localparam int PAYLOAD = 1;
    localparam int HOST    = 2;

    // A change counts as at an offset within half a picosecond of it.
    localparam real TOLERANCE_NS = 0.0005;
    localparam int  SHOWN        = 5;

    string group_name [GROUPS] = '{"payload source stream steps", "payload inputs", "AHB inputs"};
    string clock_name [GROUPS] = '{"clk_core", "clk_core", "hclk"};
    bit    judged     [GROUPS] = '{1'b1, 1'b0, 1'b1};

    real     stated_ns [GROUPS];
    longint  changes   [GROUPS];
    longint  at_stated [GROUPS];
    longint  at_edge   [GROUPS];
    longint  offsets   [GROUPS][int];
    string   misses    [GROUPS][$];

    realtime last_edge [GROUPS];
    realtime last_push [GROUPS];
    realtime pending   [GROUPS][$];

    initial begin
        stated_ns[STREAM]  = marietta_dmx_tb.u_source.DRIVE_NS;
        stated_ns[PAYLOAD] = marietta_dmx_tb.u_source.DRIVE_NS;
        stated_ns[HOST]    = marietta_dmx_tb.u_ahb.DRIVE_NS;
        for (int group = 0; group < GROUPS; group++) begin
            last_edge[group] = -1.0;
            last_push[group] = -1.0;
        end
        $printtimescale(marietta_dmx_tb);
        $printtimescale(marietta_dmx_tb.u_source);
        $printtimescale(marietta_dmx_tb.u_ahb);
    end

    // ========================================================================
    // Changes and edges
    // ========================================================================

    // A change is placed against the last edge of its clock only at the next
    // edge, because in the time step of an edge the change can be seen
    // before the edge itself. One change is counted per time step.
    function automatic void note(input int group);
        if ($realtime == 0.0 || $realtime == last_push[group])
            return;
        last_push[group] = $realtime;
        pending[group].push_back($realtime);
    endfunction

    function automatic void place(input int group, input realtime change);
        real offset;
        if (last_edge[group] < 0.0)
            return;
        offset = change - last_edge[group];
        changes[group]++;
        offsets[group][int'($floor(offset * 1000.0 + 0.5))]++;
        if (offset < TOLERANCE_NS)
            at_edge[group]++;
        if (offset > stated_ns[group] - TOLERANCE_NS && offset < stated_ns[group] + TOLERANCE_NS)
            at_stated[group]++;
        else if (misses[group].size() < SHOWN)
            misses[group].push_back($sformatf("%0.3f ns after %s at %0.3f ns", offset, clock_name[group], change));
    endfunction

    function automatic void clock_edge(input int group);
        while (pending[group].size() > 0 && pending[group][0] < $realtime)
            place(group, pending[group].pop_front());
        last_edge[group] = $realtime;
    endfunction

    always @(marietta_dmx_tb.u_source.cycle)
        note(STREAM);

    always @(marietta_dmx_tb.pl_data, marietta_dmx_tb.pl_band, marietta_dmx_tb.pl_sos, marietta_dmx_tb.pl_valid)
        note(PAYLOAD);

    always @(marietta_dmx_tb.ahb_hsel, marietta_dmx_tb.ahb_haddr, marietta_dmx_tb.ahb_htrans,
             marietta_dmx_tb.ahb_hwrite, marietta_dmx_tb.ahb_hsize, marietta_dmx_tb.ahb_hwdata)
        note(HOST);

    always @(posedge marietta_dmx_tb.clk_core) begin
        clock_edge(STREAM);
        clock_edge(PAYLOAD);
    end

    always @(posedge marietta_dmx_tb.hclk)
        clock_edge(HOST);

    // ========================================================================
    // Verdict
    // ========================================================================

    final begin
        int     faults;
        longint row [int];
        faults = 0;
        for (int group = 0; group < GROUPS; group++) begin
            while (pending[group].size() > 0)
                place(group, pending[group].pop_front());

            $display("drive offsets: %s, %0d changes, %0d at the stated %0.3f ns after %s, %0d at the edge",
                     group_name[group], changes[group], at_stated[group], stated_ns[group], clock_name[group],
                     at_edge[group]);
            row = offsets[group];
            foreach (row[picoseconds])
                $display("  %0.3f ns  %0d", picoseconds / 1000.0, row[picoseconds]);

            if (!judged[group]) begin
                foreach (misses[group][index])
                    $display("  off the stated offset: %s", misses[group][index]);
                continue;
            end
            if (changes[group] == 0) begin
                $error("DRIVE OFFSETS FAIL: no %s seen", group_name[group]);
                faults++;
            end else if (at_stated[group] != changes[group]) begin
                $error("DRIVE OFFSETS FAIL: %0d of %0d %s off the stated %0.3f ns, first %s",
                       changes[group] - at_stated[group], changes[group], group_name[group],
                       stated_ns[group], misses[group][0]);
                for (int index = 1; index < misses[group].size(); index++)
                    $display("  also %s", misses[group][index]);
                faults++;
            end
        end
        if (faults == 0)
            $display("DRIVE OFFSETS PASS");
    end

endmodule
