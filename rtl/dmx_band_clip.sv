// ============================================================================
// dmx_band_clip.sv : per-band I/Q clip with excess
// ============================================================================

module dmx_band_clip (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        playing,
    input  logic [14:0] threshold,
    input  logic [31:0] sample_in,
    output logic [31:0] sample_out,
    output logic [33:0] excess
);

    logic [15:0] out_i;
    logic [15:0] out_q;
    logic [16:0] excess_i;
    logic [16:0] excess_q;
    logic        clock_enable;
    logic        gated_clk;

    // ------------------------------------------------------------------------
    // Clip
    // ------------------------------------------------------------------------

    // |-32768| is 32768, hence the 17-bit magnitude. The excess of I and Q
    // is kept apart here and added in the frame sum, one cycle later.
    function automatic logic [32:0] limit(input logic [15:0] value, input logic [14:0] level);
        logic [16:0] magnitude;
        logic [17:0] difference;
        logic [15:0] clipped;
        logic [16:0] extra;
        magnitude  = value[15] ? 17'(-{value[15], value}) : {1'b0, value};
        difference = {1'b0, magnitude} - {3'b000, level};
        if (!difference[17] && difference != 18'd0) begin
            clipped = value[15] ? 16'(-{1'b0, level}) : {1'b0, level};
            extra   = difference[16:0];
        end else begin
            clipped = value;
            extra   = 17'd0;
        end
        return {clipped, extra};
    endfunction

    assign {out_i, excess_i} = limit(sample_in[31:16], threshold);
    assign {out_q, excess_q} = limit(sample_in[15:0], threshold);

    always_ff @(posedge clk) begin
        excess <= {excess_i, excess_q};
    end

    // ------------------------------------------------------------------------
    // Output register on the gated clock
    // ------------------------------------------------------------------------

    // The gate stays open until both the input and the output register are
    // zero, so the filter bank never keeps a stale sample of a stopped band.
    // It is open in reset too, so that the output register is cleared before
    // its value decides the enable.
    assign clock_enable = reset | playing | (|sample_in) | (|sample_out);

    dmx_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            sample_out <= '0;
        end else begin
            sample_out <= {out_i, out_q};
        end
    end

endmodule
