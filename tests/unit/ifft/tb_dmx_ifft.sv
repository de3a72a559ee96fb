// ============================================================================
// tb_dmx_ifft.sv : IFFT unit testbench against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_dmx_ifft;

    `include "vectors.svh"

    // ------------------------------------------------------------------------
    // Clock, reset and div2 phase
    // ------------------------------------------------------------------------

    logic clk_div2 = 1'b0;
    logic reset_div2 = 1'b1;
    logic div2_first = 1'b1;

    always #5 clk_div2 = ~clk_div2;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        map_valid = 1'b0;
    logic        map_first = 1'b0;
    logic        map_last = 1'b0;
    logic [1:0]  map_band = '0;
    logic [1:0]  map_size = '0;
    logic [6:0]  map_cp = '0;
    logic [9:0]  map_slot = '0;
    logic [31:0] map_u0 = '0;
    logic [31:0] map_l0 = '0;
    logic [31:0] map_u1 = '0;
    logic [31:0] map_l1 = '0;
    logic        ifft_valid, ifft_first, ifft_last;
    logic [1:0]  ifft_band, ifft_size;
    logic [9:0]  ifft_slot;
    logic [31:0] ifft_u, ifft_l;

    dmx_ifft dut (
        .clk_div2   (clk_div2),
        .reset_div2 (reset_div2),
        .div2_first (div2_first),
        .scan_en    (1'b0),
        .map_valid  (map_valid),
        .map_first  (map_first),
        .map_last   (map_last),
        .map_band   (map_band),
        .map_size   (map_size),
        .map_cp     (map_cp),
        .map_slot   (map_slot),
        .map_u0     (map_u0),
        .map_l0     (map_l0),
        .map_u1     (map_u1),
        .map_l1     (map_l1),
        .ifft_valid (ifft_valid),
        .ifft_first (ifft_first),
        .ifft_last  (ifft_last),
        .ifft_band  (ifft_band),
        .ifft_size  (ifft_size),
        .ifft_slot  (ifft_slot),
        .ifft_u     (ifft_u),
        .ifft_l     (ifft_l)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [151:0] stimulus [STIMULUS_LINES];
    logic [79:0]  expected [EXPECTED_LINES];

    initial begin
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);
    end

    // ------------------------------------------------------------------------
    // Stimulus, one group per div4 cycle
    // ------------------------------------------------------------------------

    int  cycle = 0;
    int  start_cycle = -1;
    int  first_output_cycle = -1;
    int  gate_closed_cycles = 0;
    bit  stimulus_done = 1'b0;

    always @(posedge clk_div2) begin
        cycle <= cycle + 1;
        if (!reset_div2 && !dut.gate_enable)
            gate_closed_cycles <= gate_closed_cycles + 1;
    end

    initial begin
        repeat (6) @(posedge clk_div2);
        #1 reset_div2 = 1'b0;
        for (int line = 0; line < STIMULUS_LINES; line++) begin
            @(posedge clk_div2);
            #1;
            div2_first = 1'b1;
            {map_valid, map_first, map_last, map_band, map_size, map_cp, map_slot,
             map_u0, map_l0, map_u1, map_l1} = stimulus[line];
            if (line == FIRST_GAP)
                start_cycle = cycle;
            @(posedge clk_div2);
            #1;
            div2_first = 1'b0;
        end
        @(posedge clk_div2);
        #1;
        div2_first = 1'b1;
        map_valid = 1'b0;
        stimulus_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    int outputs = 0;
    int errors = 0;

    always @(negedge clk_div2) begin
        if (!reset_div2 && ifft_valid) begin
            if (outputs >= EXPECTED_LINES) begin
                errors++;
                if (errors <= 10)
                    $display("extra output at cycle %0d", cycle);
            end else begin
                logic [79:0] want;
                logic [79:0] got;
                want = expected[outputs];
                got  = {ifft_first, ifft_last, ifft_band, ifft_size, ifft_slot, ifft_u, ifft_l};
                if (got !== want) begin
                    errors++;
                    if (errors <= 10)
                        $display("mismatch at output %0d (cycle %0d): got %h want %h",
                                 outputs, cycle, got, want);
                end
            end
            if (first_output_cycle < 0)
                first_output_cycle = cycle;
            outputs++;
        end else if (!reset_div2 && (ifft_first || ifft_last)) begin
            errors++;
            if (errors <= 10)
                $display("marker without valid at cycle %0d", cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    initial begin
        wait (stimulus_done);
        repeat (20) @(posedge clk_div2);
        if (first_output_cycle - start_cycle != LATENCY) begin
            errors++;
            $display("latency %0d cycles, expected %0d", first_output_cycle - start_cycle, LATENCY);
        end
        if (outputs != EXPECTED_LINES) begin
            errors++;
            $display("%0d output cycles, expected %0d", outputs, EXPECTED_LINES);
        end
        if (gate_closed_cycles == 0) begin
            errors++;
            $display("clock gate never closed");
        end
        $display("%0d symbols, %0d output cycles, latency %0d, clock gate closed for %0d cycles",
                 SYMBOLS, outputs, first_output_cycle - start_cycle, gate_closed_cycles);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
            $error("IFFT unit test failed");
        end
        $finish;
    end

endmodule
