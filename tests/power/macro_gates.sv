// ============================================================================
// macro_gates.sv : gated macro clock pins against their port enables
// ============================================================================

`timescale 1ns/1ps

module macro_gates;

    localparam int PINS = 20;

    // ========================================================================
    // Pin table
    // ========================================================================

    string macro_name  [PINS];
    string pin_name    [PINS];
    string source_name [PINS];

    function automatic void describe(input int index, input string macro, input string pin,
                                     input string source);
        macro_name[index]  = macro;
        pin_name[index]    = pin;
        source_name[index] = source;
    endfunction

    initial begin
        for (int band = 0; band < 4; band++)
            for (int macro = 0; macro < 4; macro++)
                describe(4 * band + macro,
                         $sformatf("u_buffer_bank.g_band[%0d].u_buffer.g_macro[%0d].u_ram.u_macro", band, macro),
                         "clk", "clk_div2");
        for (int macro = 0; macro < 2; macro++)
            describe(16 + macro,
                     $sformatf("u_front_end.u_mapper.u_table.g_macro[%0d].u_table.u_macro", macro),
                     "clk", "clk_div4");
        describe(18, "u_front_end.u_fifo.u_storage.u_macro", "wclk", "clk_core");
        describe(19, "u_front_end.u_fifo.u_storage.u_macro", "rclk", "clk_div4");
    end

    // ========================================================================
    // Start of the check
    // ========================================================================

    // Every domain reset falls at the same core edge. The edges of that time
    // step were taken before the fall, so the check starts with the next one.
    bit reset_seen = 1'b0;
    bit armed      = 1'b0;

    always @(marietta_dmx_tb.dut.reset_core) begin
        if (marietta_dmx_tb.dut.reset_core === 1'b1)
            reset_seen = 1'b1;
        else if (marietta_dmx_tb.dut.reset_core === 1'b0 && reset_seen)
            armed = 1'b1;
    end

    // ========================================================================
    // Counting
    // ========================================================================

    longint  source_edges  [PINS];
    longint  accesses      [PINS];
    longint  pin_edges     [PINS];
    longint  idle_edges    [PINS];
    longint  lost_accesses [PINS];
    longint  test_edges    [PINS];
    longint  unknown       [PINS];
    realtime first_idle    [PINS];
    realtime first_lost    [PINS];
    realtime last_pin_edge [PINS];
    realtime access_time   [PINS];
    bit      access_open   [PINS];

    // Edge at the macro pin
    function automatic void pin_edge(input int index, input logic enable);
        if (!armed)
            return;
        pin_edges[index]++;
        last_pin_edge[index] = $realtime;
        if (marietta_dmx_tb.dut.scan_en === 1'b1) begin
            test_edges[index]++;
        end else if (marietta_dmx_tb.dut.scan_en !== 1'b0 || (enable !== 1'b1 && enable !== 1'b0)) begin
            unknown[index]++;
        end else if (enable === 1'b0) begin
            if (idle_edges[index] == 0)
                first_idle[index] = $realtime;
            idle_edges[index]++;
        end
    endfunction

    // Edge of the clock that feeds the gate. The enable is sampled before the
    // registers of this edge update, as the macro would have seen it.
    function automatic void source_edge(input int index, input logic enable);
        if (!armed)
            return;
        source_edges[index]++;
        if (enable === 1'b1) begin
            accesses[index]++;
            access_open[index] = 1'b1;
            access_time[index] = $realtime;
        end else if (enable !== 1'b0) begin
            unknown[index]++;
        end
    endfunction

    // The pin edge of an access may be taken after its source edge in the
    // same time step, so the pair is judged at the falling source edge.
    function automatic void settle(input int index);
        if (access_open[index] && last_pin_edge[index] != access_time[index]) begin
            if (lost_accesses[index] == 0)
                first_lost[index] = access_time[index];
            lost_accesses[index]++;
        end
        access_open[index] = 1'b0;
    endfunction

    // Symbol buffers
    for (genvar band = 0; band < 4; band++) begin : g_band
        for (genvar macro = 0; macro < 4; macro++) begin : g_macro
            always @(posedge marietta_dmx_tb.dut.u_buffer_bank.g_band[band].u_buffer.g_macro[macro].u_ram.u_macro.clk)
                pin_edge(4 * band + macro,
                         marietta_dmx_tb.dut.u_buffer_bank.g_band[band].u_buffer.g_macro[macro].u_ram.u_macro.ce_in);

            always @(posedge marietta_dmx_tb.dut.clk_div2)
                source_edge(4 * band + macro,
                            marietta_dmx_tb.dut.u_buffer_bank.g_band[band].u_buffer.g_macro[macro].u_ram.u_macro.ce_in);

            always @(negedge marietta_dmx_tb.dut.clk_div2)
                settle(4 * band + macro);
        end
    end

    // Mapper tables
    for (genvar macro = 0; macro < 2; macro++) begin : g_table
        always @(posedge marietta_dmx_tb.dut.u_front_end.u_mapper.u_table.g_macro[macro].u_table.u_macro.clk)
            pin_edge(16 + macro, marietta_dmx_tb.dut.u_front_end.u_mapper.u_table.g_macro[macro].u_table.u_macro.ce_in);

        always @(posedge marietta_dmx_tb.dut.clk_div4)
            source_edge(16 + macro, marietta_dmx_tb.dut.u_front_end.u_mapper.u_table.g_macro[macro].u_table.u_macro.ce_in);

        always @(negedge marietta_dmx_tb.dut.clk_div4)
            settle(16 + macro);
    end

    // Payload FIFO
    always @(posedge marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.wclk)
        pin_edge(18, marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.wen_in);

    always @(posedge marietta_dmx_tb.dut.core_root)
        source_edge(18, marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.wen_in);

    always @(negedge marietta_dmx_tb.dut.core_root)
        settle(18);

    always @(posedge marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.rclk)
        pin_edge(19, marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.ren_in);

    always @(posedge marietta_dmx_tb.dut.clk_div4)
        source_edge(19, marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.ren_in);

    always @(negedge marietta_dmx_tb.dut.clk_div4)
        settle(19);

    // ========================================================================
    // Table and verdict
    // ========================================================================

    final begin
        string path;
        int    file;
        int    faults;
        faults = 0;

        // An access in the time step of the finish may have had no turn to
        // reach its pin, so it is left out.
        for (int index = 0; index < PINS; index++)
            if (access_time[index] != $realtime)
                settle(index);

        if (!armed) begin
            $error("MACRO GATES FAIL: the core reset was never released");
            faults++;
        end
        for (int index = 0; index < PINS; index++) begin
            if (idle_edges[index] > 0) begin
                $error("MACRO GATES FAIL: %s/%s has %0d edges without access, the first at %0.3f ns",
                       macro_name[index], pin_name[index], idle_edges[index], first_idle[index]);
                faults++;
            end
            if (lost_accesses[index] > 0) begin
                $error("MACRO GATES FAIL: %s/%s lost %0d accesses without an edge, the first at %0.3f ns",
                       macro_name[index], pin_name[index], lost_accesses[index], first_lost[index]);
                faults++;
            end
            if (unknown[index] > 0) begin
                $error("MACRO GATES FAIL: %s/%s has an unknown enable or scan_en at %0d edges",
                       macro_name[index], pin_name[index], unknown[index]);
                faults++;
            end
        end

        if (!$value$plusargs("macro_gates=%s", path)) begin
            $error("MACRO GATES FAIL: no +macro_gates=FILE for the table");
            faults++;
        end else begin
            file = $fopen(path, "w");
            if (file == 0) begin
                $error("MACRO GATES FAIL: cannot write %s", path);
                faults++;
            end else begin
                $fdisplay(file, "macro\tpin\tsource\tsource_edges\taccesses\tpin_edges\tidle_edges\tlost_accesses\ttest_edges\tunknown");
                for (int index = 0; index < PINS; index++)
                    $fdisplay(file, "%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d",
                              macro_name[index], pin_name[index], source_name[index],
                              source_edges[index], accesses[index], pin_edges[index],
                              idle_edges[index], lost_accesses[index], test_edges[index], unknown[index]);
                $fclose(file);
            end
        end

        if (faults == 0)
            $display("MACRO GATES PASS");
    end

endmodule
