// ============================================================================
// macro_access.sv : clock edges and port enables of every macro
// ============================================================================

`timescale 1ns/1ps

module macro_access;

    localparam int PINS    = 26;
    localparam int SOURCES = 3;

    localparam int CORE = 0;
    localparam int DIV2 = 1;
    localparam int DIV4 = 2;

    // ========================================================================
    // Pin table
    // ========================================================================

    string macro_name  [PINS];
    string cell_name   [PINS];
    string pin_name    [PINS];
    string clock_name  [PINS];
    int    pin_source  [PINS];
    string source_name [SOURCES] = '{"clk_core", "clk_div2", "clk_div4"};

    longint edges        [PINS];
    longint enabled      [PINS];
    longint reads        [PINS];
    longint writes       [PINS];
    longint unknown      [PINS];
    longint source_edges [SOURCES];

    function automatic void describe(input int index, input string macro, input string kind,
                                     input string pin, input string clock, input int source);
        macro_name[index] = macro;
        cell_name[index]  = kind;
        pin_name[index]   = pin;
        clock_name[index] = clock;
        pin_source[index] = source;
    endfunction

    // Names as the layout gives them, so that rows match the power report.
    initial begin
        for (int band = 0; band < 4; band++)
            for (int macro = 0; macro < 4; macro++)
                describe(4 * band + macro,
                         $sformatf("u_buffer_bank.g_band[%0d].u_buffer.g_macro[%0d].u_ram.u_macro", band, macro),
                         "fakeram_256x64", "clk", "clk_div2", DIV2);
        for (int macro = 0; macro < 2; macro++)
            describe(16 + macro,
                     $sformatf("u_front_end.u_mapper.u_table.g_macro[%0d].u_table.u_macro", macro),
                     "fakeram_256x64", "clk", "clk_div4", DIV4);
        describe(18, "u_front_end.u_fifo.u_storage.u_macro", "fakeregfile_128x64", "wclk", "clk_core", CORE);
        describe(19, "u_front_end.u_fifo.u_storage.u_macro", "fakeregfile_128x64", "rclk", "clk_div4", DIV4);
        describe(20, "u_ifft.u_stage1.g_commutator_128.u_commutator.u_lines.u_macro",
                 "fakeregfile_128x64", "wclk", "clk_ifft", DIV2);
        describe(21, "u_ifft.u_stage1.g_commutator_128.u_commutator.u_lines.u_macro",
                 "fakeregfile_128x64", "rclk", "clk_ifft", DIV2);
        describe(22, "u_ifft.u_stage2.g_commutator_64.u_commutator.u_lower_line.u_macro",
                 "fakeregfile_64x64", "wclk", "clk_ifft", DIV2);
        describe(23, "u_ifft.u_stage2.g_commutator_64.u_commutator.u_lower_line.u_macro",
                 "fakeregfile_64x64", "rclk", "clk_ifft", DIV2);
        describe(24, "u_ifft.u_stage2.g_commutator_64.u_commutator.u_upper_line.u_macro",
                 "fakeregfile_64x64", "wclk", "clk_ifft", DIV2);
        describe(25, "u_ifft.u_stage2.g_commutator_64.u_commutator.u_upper_line.u_macro",
                 "fakeregfile_64x64", "rclk", "clk_ifft", DIV2);
    end

    // ========================================================================
    // Window
    // ========================================================================

    // The bench prints the window bounds to 0.1 ns and the power run counts
    // edges after the first bound up to the second, so the same is done here.
    real window_from_ns = 0.0;
    real window_to_ns   = 0.0;

    function automatic real tenth(input real value);
        return $floor(value * 10.0 + 0.5) / 10.0;
    endfunction

    function automatic bit in_window();
        real start_ns;
        if (!marietta_dmx_tb.u_monitor.started || marietta_dmx_tb.u_monitor.window_length <= 0)
            return 1'b0;
        start_ns = marietta_dmx_tb.u_monitor.start_time
                 + real'(marietta_dmx_tb.u_monitor.window_from) * marietta_dmx_tb.core_period;
        window_from_ns = tenth(start_ns);
        window_to_ns   = tenth(start_ns + real'(marietta_dmx_tb.u_monitor.window_length)
                                        * marietta_dmx_tb.core_period);
        return $realtime > window_from_ns && $realtime <= window_to_ns;
    endfunction

    // ========================================================================
    // Counting
    // ========================================================================

    function automatic void count(input int index, input logic enable, input logic write);
        if (!in_window())
            return;
        edges[index]++;
        if (enable === 1'b1) begin
            enabled[index]++;
            if (write === 1'b1)
                writes[index]++;
            else if (write === 1'b0)
                reads[index]++;
            else
                unknown[index]++;
        end else if (enable !== 1'b0) begin
            unknown[index]++;
        end
    endfunction

    always @(posedge marietta_dmx_tb.dut.core_root)
        if (in_window()) source_edges[CORE]++;

    always @(posedge marietta_dmx_tb.dut.clk_div2)
        if (in_window()) source_edges[DIV2]++;

    always @(posedge marietta_dmx_tb.dut.clk_div4)
        if (in_window()) source_edges[DIV4]++;

    // Symbol buffers
    for (genvar band = 0; band < 4; band++) begin : g_band
        for (genvar macro = 0; macro < 4; macro++) begin : g_macro
            always @(posedge marietta_dmx_tb.dut.u_buffer_bank.g_band[band].u_buffer.g_macro[macro].u_ram.u_macro.clk)
                count(4 * band + macro,
                      marietta_dmx_tb.dut.u_buffer_bank.g_band[band].u_buffer.g_macro[macro].u_ram.u_macro.ce_in,
                      marietta_dmx_tb.dut.u_buffer_bank.g_band[band].u_buffer.g_macro[macro].u_ram.u_macro.we_in);
        end
    end

    // Mapper tables
    for (genvar macro = 0; macro < 2; macro++) begin : g_table
        always @(posedge marietta_dmx_tb.dut.u_front_end.u_mapper.u_table.g_macro[macro].u_table.u_macro.clk)
            count(16 + macro,
                  marietta_dmx_tb.dut.u_front_end.u_mapper.u_table.g_macro[macro].u_table.u_macro.ce_in,
                  marietta_dmx_tb.dut.u_front_end.u_mapper.u_table.g_macro[macro].u_table.u_macro.we_in);
    end

    // Payload FIFO
    always @(posedge marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.wclk)
        count(18, marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.wen_in, 1'b1);

    always @(posedge marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.rclk)
        count(19, marietta_dmx_tb.dut.u_front_end.u_fifo.u_storage.u_macro.ren_in, 1'b0);

    // IFFT lines
    always @(posedge marietta_dmx_tb.dut.u_ifft.u_stage1.g_commutator_128.u_commutator.u_lines.u_macro.wclk)
        count(20, marietta_dmx_tb.dut.u_ifft.u_stage1.g_commutator_128.u_commutator.u_lines.u_macro.wen_in, 1'b1);

    always @(posedge marietta_dmx_tb.dut.u_ifft.u_stage1.g_commutator_128.u_commutator.u_lines.u_macro.rclk)
        count(21, marietta_dmx_tb.dut.u_ifft.u_stage1.g_commutator_128.u_commutator.u_lines.u_macro.ren_in, 1'b0);

    always @(posedge marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_lower_line.u_macro.wclk)
        count(22, marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_lower_line.u_macro.wen_in, 1'b1);

    always @(posedge marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_lower_line.u_macro.rclk)
        count(23, marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_lower_line.u_macro.ren_in, 1'b0);

    always @(posedge marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_upper_line.u_macro.wclk)
        count(24, marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_upper_line.u_macro.wen_in, 1'b1);

    always @(posedge marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_upper_line.u_macro.rclk)
        count(25, marietta_dmx_tb.dut.u_ifft.u_stage2.g_commutator_64.u_commutator.u_upper_line.u_macro.ren_in, 1'b0);

    // ========================================================================
    // Table and verdict
    // ========================================================================

    final begin
        string path;
        int    file;
        int    faults;
        faults = 0;

        if (source_edges[CORE] == 0) begin
            $error("MACRO ACCESS FAIL: the window of the run is empty (from %0.1f to %0.1f ns)",
                   window_from_ns, window_to_ns);
            faults++;
        end
        for (int index = 0; index < PINS; index++) begin
            if (unknown[index] > 0) begin
                $error("MACRO ACCESS FAIL: %s %s has an unknown enable or write at %0d edges",
                       macro_name[index], pin_name[index], unknown[index]);
                faults++;
            end
        end

        if (!$value$plusargs("macro_access=%s", path)) begin
            $error("MACRO ACCESS FAIL: no +macro_access=FILE for the table");
            faults++;
        end else begin
            file = $fopen(path, "w");
            if (file == 0) begin
                $error("MACRO ACCESS FAIL: cannot write %s", path);
                faults++;
            end else begin
                $fdisplay(file, "macro\tcell\tpin\tclock\tedges\tenabled\treads\twrites\tenabled_share\tsource\tsource_edges");
                for (int index = 0; index < PINS; index++)
                    $fdisplay(file, "%s\t%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0.4f\t%s\t%0d",
                              macro_name[index], cell_name[index], pin_name[index], clock_name[index],
                              edges[index], enabled[index], reads[index], writes[index],
                              edges[index] > 0 ? real'(enabled[index]) / real'(edges[index]) : 0.0,
                              source_name[pin_source[index]], source_edges[pin_source[index]]);
                $fclose(file);
            end
        end

        $display("macro access window %0.1f to %0.1f ns, %0d clk_core edges",
                 window_from_ns, window_to_ns, source_edges[CORE]);
        if (faults == 0)
            $display("MACRO ACCESS PASS");
    end

endmodule
