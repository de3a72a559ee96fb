// ============================================================================
// dmx_egress.sv : converter samples with the final clip
// ============================================================================

module dmx_egress (
    input  logic         clk,
    input  logic         reset,
    input  logic [1:0]   core_phase,
    input  logic [111:0] bank_sample,
    input  logic         bank_valid,
    input  logic         bank_first,
    input  logic         bank_last,
    input  logic [12:0]  final_clip,
    output logic [7:0]   dac_sample0,
    output logic [7:0]   dac_sample1,
    output logic         dac_valid,
    output logic [27:0]  excess,
    output logic         excess_first,
    output logic         excess_last
);

    // ------------------------------------------------------------------------
    // Capture from the div4 domain
    // ------------------------------------------------------------------------

    // The block is loaded at the end of phase 0 and shifted by one pair in
    // every other phase, so the output path sees a fixed pair and no select.
    logic [111:0] block;
    logic         block_valid;
    logic         block_first;
    logic         block_last;
    logic [1:0]   pair;

    always_ff @(posedge clk) begin
        if (core_phase == 2'd0)
            block <= bank_sample;
        else
            block <= {28'd0, block[111:28]};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            block_valid <= 1'b0;
            block_first <= 1'b0;
            block_last  <= 1'b0;
            pair        <= 2'd0;
        end else begin
            if (core_phase == 2'd0) begin
                block_valid <= bank_valid;
                block_first <= bank_first;
                block_last  <= bank_last;
            end
            pair <= core_phase;
        end
    end

    logic signed [13:0] early;
    logic signed [13:0] late;

    assign early = block[13:0];
    assign late  = block[27:14];

    // ------------------------------------------------------------------------
    // Final clip
    // ------------------------------------------------------------------------

    logic signed [13:0] limit_high;
    logic        [7:0]  high_byte;
    logic        [7:0]  low_byte;
    logic        [7:0]  early_clipped;
    logic        [7:0]  late_clipped;

    // The clip works on the output bytes. For a limit c = 64a + b the lower
    // bound -c gives floor(-c / 64), which is -a when b is zero and ~a
    // otherwise. The limit and its lower byte are registered from the same
    // value at the same edge, so each pair is clipped with one limit.
    always_ff @(posedge clk) begin
        limit_high <= {1'b0, final_clip};
        low_byte   <= final_clip[5:0] == 6'd0 ? -{1'b0, final_clip[12:6]} : ~{1'b0, final_clip[12:6]};
    end

    assign high_byte = limit_high[13:6];

    // A sample is below -c exactly when its complement is at least c.
    function automatic logic [7:0] clip(input logic signed [13:0] value,
                                        input logic signed [13:0] high,
                                        input logic        [7:0]  above,
                                        input logic        [7:0]  below);
        if (value > high)
            return above;
        else if (~value >= high)
            return below;
        else
            return value[13:6];
    endfunction

    assign early_clipped = clip(early, limit_high, high_byte, low_byte);
    assign late_clipped  = clip(late, limit_high, high_byte, low_byte);

    // These registers drive the converter pins with no logic after them.
    always_ff @(posedge clk) begin
        if (reset) begin
            dac_sample0 <= 8'd0;
            dac_sample1 <= 8'd0;
            dac_valid   <= 1'b0;
        end else begin
            dac_sample0 <= block_valid ? early_clipped : 8'd0;
            dac_sample1 <= block_valid ? late_clipped : 8'd0;
            dac_valid   <= block_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Final excess
    // ------------------------------------------------------------------------

    // The excess takes two cycles, magnitude then overshoot, and the frame
    // sum adds the pair in a third. Outside the stream the excess is forced
    // to zero, so the sum needs no valid flag and no register duplicates
    // dac_valid.
    logic [13:0] early_magnitude;
    logic [13:0] late_magnitude;
    logic        copy_first;
    logic        copy_last;
    logic [13:0] early_excess;
    logic [13:0] late_excess;
    logic [13:0] excess_limit;

    // The magnitudes trail the clip by one cycle, and so does the limit that
    // they are measured against, which is the one that clipped the pair.
    always_ff @(posedge clk) begin
        excess_limit <= limit_high;
    end

    always_ff @(posedge clk) begin
        if (!block_valid) begin
            early_magnitude <= 14'd0;
            late_magnitude  <= 14'd0;
        end else begin
            early_magnitude <= early[13] ? 14'(-early) : 14'(early);
            late_magnitude  <= late[13] ? 14'(-late) : 14'(late);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            copy_first <= 1'b0;
            copy_last  <= 1'b0;
        end else begin
            copy_first <= block_valid & block_first & (pair == 2'd0);
            copy_last  <= block_valid & block_last & (pair == 2'd3);
        end
    end

    function automatic logic [13:0] overshoot(input logic [13:0] magnitude,
                                              input logic [13:0] bound);
        logic [14:0] difference;
        difference = {1'b0, magnitude} - {1'b0, bound};
        return difference[14] ? 14'd0 : difference[13:0];
    endfunction

    assign early_excess = overshoot(early_magnitude, excess_limit);
    assign late_excess  = overshoot(late_magnitude, excess_limit);

    always_ff @(posedge clk) begin
        excess <= {late_excess, early_excess};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            excess_first <= 1'b0;
            excess_last  <= 1'b0;
        end else begin
            excess_first <= copy_first;
            excess_last  <= copy_last;
        end
    end

endmodule
