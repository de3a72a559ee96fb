// ============================================================================
// reset_tb.sv : control outputs known after the shortest resets
// ============================================================================

`timescale 1ns/10ps

module reset_tb;

    // Minimum lengths of the specification's reset table, with no AHB
    // access in flight
    localparam integer CORE_RESET_CYCLES = 4;
    localparam integer HOST_RESET_CYCLES = 1;
    localparam integer CHECK_CYCLES      = 400;

    localparam real CORE_HALF_PERIOD = 0.47;
    localparam real HOST_HALF_PERIOD = 2.0;

    reg clk_core   = 1'b0;
    reg hclk       = 1'b0;
    reg rst_core_n = 1'b0;
    reg hresetn    = 1'b0;

    wire       pl_ready;
    wire       dac_valid;
    wire       ahb_hreadyout;
    wire       ahb_hresp;
    wire [7:0] scan_out;

    integer unknown = 0;
    integer samples = 0;
    reg     checking = 1'b0;

    // ========================================================================
    // Design
    // ========================================================================

    marietta_dmx dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .pl_data       (8'h00),
        .pl_band       (2'b00),
        .pl_sos        (1'b0),
        .pl_valid      (1'b0),
        .pl_ready      (pl_ready),
        .dac_sample0   (),
        .dac_sample1   (),
        .dac_valid     (dac_valid),
        .dac_strobe    (3'b000),
        .dac_level     (5'b00000),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'h0000),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hready    (1'b1),
        .ahb_hwdata    (32'h0000_0000),
        .ahb_hrdata    (),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
    always #(HOST_HALF_PERIOD) hclk = ~hclk;

    // Both resets start together from an unknown state. Each is released
    // after its minimum number of rising edges, away from the edges.
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
    end

    initial begin
        repeat (HOST_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // From the release of both resets, every control output is sampled at
    // each edge of its clock and must be 0 or 1.
    always @(posedge clk_core) begin
        if (checking) begin
            samples = samples + 1;
            if ($isunknown({pl_ready, dac_valid})) begin
                if (unknown < 10)
                    $display("reset: %t pl_ready=%b dac_valid=%b", $time, pl_ready, dac_valid);
                unknown = unknown + 1;
            end
        end
    end

    always @(posedge hclk) begin
        if (checking) begin
            samples = samples + 1;
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                if (unknown < 10)
                    $display("reset: %t ahb_hreadyout=%b ahb_hresp=%b", $time, ahb_hreadyout, ahb_hresp);
                unknown = unknown + 1;
            end
        end
    end

    initial begin
        wait (rst_core_n && hresetn);
        @(posedge clk_core);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk_core);
        checking = 1'b0;
        if (unknown == 0 && samples > 0) begin
            $display("reset: PASS, %0d samples known", samples);
            $finish;
        end
        $error("reset: FAIL, %0d of %0d samples unknown", unknown, samples);
        $finish;
    end

endmodule
