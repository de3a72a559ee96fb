// ============================================================================
// scan_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_tb;

    `include "chains.svh"

    localparam integer CHAINS      = 8;
    localparam integer EXTRA_BITS  = 256;
    localparam integer SHIFTS      = LONGEST_CHAIN + EXTRA_BITS;
    localparam real    HALF_PERIOD = 5.0;

    reg         scan_clk = 1'b0;
    reg  [7:0]  scan_in  = 8'h00;
    wire [7:0]  scan_out;

    reg  [CHAINS-1:0] pattern [0:SHIFTS-1];
    reg  [31:0]       lfsr [0:CHAINS-1];

    integer shift;
    integer chain;
    integer length;
    integer errors;
    integer checked;
    reg     expected;

    // ========================================================================
    // Design
    // ========================================================================

    // Both clock multiplexers select the scan clock, and every flop takes
    // its scan input. The functional clocks and resets stay idle.
    marietta_dmx dut (
        .clk_core      (1'b0),
        .rst_core_n    (1'b1),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .scan_clk      (scan_clk),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .pl_data       (8'h00),
        .pl_band       (2'b00),
        .pl_sos        (1'b0),
        .pl_valid      (1'b0),
        .pl_ready      (),
        .dac_sample0   (),
        .dac_sample1   (),
        .dac_valid     (),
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
        .ahb_hreadyout (),
        .ahb_hresp     ()
    );

    // ========================================================================
    // Pattern
    // ========================================================================

    // Each chain gets its own 32-bit maximal-length sequence.
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[shift][chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
            end
        end
    end

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // Bit k enters before rising edge k and leaves a chain of length L
    // before edge k + L, inverted once for each inverting stage. A lock-up
    // latch opens on the falling edge, so it adds no shift.
    initial begin
        errors  = 0;
        checked = 0;
        #(HALF_PERIOD);
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            scan_in = pattern[shift];
            #(HALF_PERIOD);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = CHAIN_LENGTHS[32 * chain +: 32];
                if (shift >= length) begin
                    expected = pattern[shift - length][chain] ^ CHAIN_INVERTS[chain];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20)
                            $display("scan: chain %0d, shift %0d: got %b, expected %b",
                                     chain, shift, scan_out[chain], expected);
                        errors = errors + 1;
                    end
                end
            end
            scan_clk = 1'b1;
            #(HALF_PERIOD);
            scan_clk = 1'b0;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("scan: chain %0d, %0d flops, %0d lock-up latches, %0d bits compared",
                     chain, CHAIN_LENGTHS[32 * chain +: 32], CHAIN_LATCHES[32 * chain +: 32],
                     SHIFTS - CHAIN_LENGTHS[32 * chain +: 32]);
        if (errors == 0 && checked > 0) begin
            $display("scan: PASS, %0d bits compared", checked);
            $finish;
        end
        $display("scan: FAIL, %0d of %0d bits wrong", errors, checked);
        $fatal(1);
    end

endmodule
