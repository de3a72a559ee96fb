// ============================================================================
// dmx_budget_loop.sv : frame tags and band threshold update
// ============================================================================

module dmx_budget_loop (
    input  logic         clk_core,
    input  logic         clk_div4,
    input  logic         reset_core,
    input  logic         reset_div4,
    input  logic [1:0]   core_phase,
    input  logic         tx_active,
    input  logic [3:0]   band_playing,
    input  logic [59:0]  cfg_band_threshold,
    input  logic [95:0]  cfg_band_margin,
    input  logic [15:0]  cfg_frame_length,
    input  logic [7:0]   cfg_threshold_step,
    input  logic [14:0]  cfg_threshold_min,
    input  logic         cfg_loop_enable,
    input  logic [135:0] band_excess,
    input  logic [27:0]  final_excess,
    input  logic         final_first,
    input  logic         final_last,
    input  logic [2:0]   dac_strobe,
    input  logic [4:0]   dac_level,
    output logic [59:0]  threshold,
    output logic         tag_valid,
    output logic         tag_first,
    output logic         tag_last,
    output logic [15:0]  st_frame_count,
    output logic [4:0]   st_level_min,
    output logic [4:0]   st_level_max,
    output logic [7:0]   st_strobe_count
);

    localparam int FRAME_MIN = 8;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic        sync_flag;
    logic [23:0] final_frame_sum;
    logic [23:0] final_frame_carry;
    logic        final_frame_overflow;
    logic        final_frame_toggle;

    dmx_budget_converter u_converter (
        .clk          (clk_core),
        .reset        (reset_core),
        .core_phase   (core_phase),
        .dac_strobe   (dac_strobe),
        .dac_level    (dac_level),
        .sync_flag    (sync_flag),
        .level_min    (st_level_min),
        .level_max    (st_level_max),
        .strobe_count (st_strobe_count)
    );

    dmx_budget_final_sum u_final_sum (
        .clk            (clk_core),
        .reset          (reset_core),
        .excess         (final_excess),
        .excess_first   (final_first),
        .excess_last    (final_last),
        .frame_sum      (final_frame_sum),
        .frame_carry    (final_frame_carry),
        .frame_overflow (final_frame_overflow),
        .frame_toggle   (final_frame_toggle)
    );

    // ------------------------------------------------------------------------
    // Events taken from the core side
    // ------------------------------------------------------------------------

    logic        sync_taken;
    logic        toggle_taken;
    logic        toggle_seen;
    logic [23:0] final_sum;
    logic        frame_end;

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            sync_taken   <= 1'b0;
            toggle_taken <= 1'b0;
            toggle_seen  <= 1'b0;
        end else begin
            sync_taken   <= sync_flag;
            toggle_taken <= final_frame_toggle;
            toggle_seen  <= toggle_taken;
        end
    end

    // Sum and carry are taken as held, then added in the following cycle.
    logic [23:0] taken_sum;
    logic [23:0] taken_carry;
    logic        taken_overflow;
    logic [24:0] final_total;

    assign final_total = 25'(taken_sum) + 25'(taken_carry);

    always_ff @(posedge clk_div4) begin
        taken_sum      <= final_frame_sum;
        taken_carry    <= final_frame_carry;
        taken_overflow <= final_frame_overflow;
        final_sum      <= (taken_overflow || final_total[24]) ? 24'hffffff : final_total[23:0];
    end

    assign frame_end = toggle_taken ^ toggle_seen;

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    logic [15:0] length;
    logic [15:0] position;
    logic [15:0] current;
    logic        first;
    logic        last;

    assign length  = cfg_frame_length < 16'(FRAME_MIN) ? 16'(FRAME_MIN) : cfg_frame_length;
    assign current = sync_taken ? 16'd0 : position;
    assign first   = tx_active & (current == 16'd0);
    assign last    = tx_active & (current >= length - 16'd1);

    always_ff @(posedge clk_div4) begin
        if (reset_div4 || !tx_active || last)
            position <= 16'd0;
        else
            position <= current + 16'd1;
    end

    // Tags are aligned with the band clip output registers.
    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            tag_valid <= 1'b0;
            tag_first <= 1'b0;
            tag_last  <= 1'b0;
        end else begin
            tag_valid <= tx_active;
            tag_first <= first;
            tag_last  <= last;
        end
    end

    // ------------------------------------------------------------------------
    // Band excess sums
    // ------------------------------------------------------------------------

    logic [3:0][23:0] band_frame;
    logic             sum_valid;
    logic             sum_first;
    logic             sum_last;

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last  <= 1'b0;
        end else begin
            sum_valid <= tag_valid;
            sum_first <= tag_first;
            sum_last  <= tag_last;
        end
    end

    for (genvar band = 0; band < 4; band++) begin : g_sum
        logic [17:0] excess;
        logic [23:0] total;
        logic [23:0] frame;
        logic [24:0] wide;
        logic [23:0] next_total;

        always_ff @(posedge clk_div4) begin
            excess <= 18'(band_excess[34*band + 17 +: 17]) + 18'(band_excess[34*band +: 17]);
        end

        assign wide       = sum_first ? 25'(excess) : 25'(total) + 25'(excess);
        assign next_total = wide[24] ? 24'hffffff : wide[23:0];

        always_ff @(posedge clk_div4) begin
            if (reset_div4)
                total <= 24'd0;
            else if (sum_valid)
                total <= next_total;
        end

        always_ff @(posedge clk_div4) begin
            if (sum_valid && sum_last)
                frame <= next_total;
        end

        assign band_frame[band] = frame;
    end

    // ------------------------------------------------------------------------
    // Threshold update
    // ------------------------------------------------------------------------

    logic [21:0] final_quarter;

    assign final_quarter = final_sum[23:2];

    // The frame total is ready one cycle after the frame end is seen, and
    // the decision is registered one cycle ahead of the step, to keep the
    // wide sums, the compares and the clamp in separate cycles.
    logic decide;
    logic update;

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            decide <= 1'b0;
            update <= 1'b0;
        end else begin
            decide <= frame_end;
            update <= decide;
        end
    end

    for (genvar band = 0; band < 4; band++) begin : g_update
        logic [14:0] level;
        logic [14:0] configured;
        logic [23:0] margin;
        logic [24:0] wide;
        logic [23:0] total;
        logic        load;
        logic        over;
        logic        lower;
        logic [15:0] lowered;
        logic [15:0] raised;

        assign configured = cfg_band_threshold[15*band +: 15];
        assign margin     = cfg_band_margin[24*band +: 24];
        assign wide       = 25'(band_frame[band]) + 25'(final_quarter);
        assign total      = wide[24] ? 24'hffffff : wide[23:0];
        assign load       = !cfg_loop_enable || !band_playing[band] || !tx_active;
        assign lowered    = 16'(level) - 16'(cfg_threshold_step);
        assign raised     = 16'(level) + 16'(cfg_threshold_step);

        always_ff @(posedge clk_div4) begin
            over  <= total > margin;
            lower <= 24'(final_quarter) > band_frame[band];
        end

        always_ff @(posedge clk_div4) begin
            if (reset_div4)
                level <= 15'h7fff;
            else if (load)
                level <= configured;
            else if (update && over) begin
                if (lower)
                    level <= signed'(lowered) < signed'(16'(cfg_threshold_min))
                             ? cfg_threshold_min : lowered[14:0];
                else
                    level <= raised > 16'h7fff ? 15'h7fff : raised[14:0];
            end
        end

        assign threshold[15*band +: 15] = level;
    end

    // ------------------------------------------------------------------------
    // Frame count
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_div4) begin
        if (reset_div4)
            st_frame_count <= 16'd0;
        else if (update && st_frame_count != 16'hffff)
            st_frame_count <= st_frame_count + 16'd1;
    end

endmodule
