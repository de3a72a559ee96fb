// ============================================================================
// dmx_back_end.sv : band clips, filter bank, egress and loop
// ============================================================================

module dmx_back_end #(
    parameter int FILTER_TAPS = 3
) (
    input  logic         clk_core,
    input  logic         clk_div4,
    input  logic         reset_core,
    input  logic         reset_div4,
    input  logic [1:0]   core_phase,
    input  logic         scan_en,
    input  logic [127:0] band_sample,
    input  logic [3:0]   band_playing,
    input  logic         tx_active,
    input  logic [59:0]  cfg_band_threshold,
    input  logic [95:0]  cfg_band_margin,
    input  logic [15:0]  cfg_frame_length,
    input  logic [12:0]  cfg_final_clip,
    input  logic [7:0]   cfg_threshold_step,
    input  logic [14:0]  cfg_threshold_min,
    input  logic         cfg_loop_enable,
    output logic [7:0]   dac_sample0,
    output logic [7:0]   dac_sample1,
    output logic         dac_valid,
    input  logic [2:0]   dac_strobe,
    input  logic [4:0]   dac_level,
    output logic [59:0]  st_threshold,
    output logic [15:0]  st_frame_count,
    output logic [4:0]   st_level_min,
    output logic [4:0]   st_level_max,
    output logic [7:0]   st_strobe_count
);

    logic [59:0]  threshold;
    logic [127:0] clipped;
    logic [135:0] band_excess;
    logic         tag_valid;
    logic         tag_first;
    logic         tag_last;
    logic [111:0] bank_sample;
    logic         bank_valid;
    logic         bank_first;
    logic         bank_last;
    logic [27:0]  final_excess;
    logic         final_first;
    logic         final_last;

    assign st_threshold = threshold;

    // ------------------------------------------------------------------------
    // Band clips
    // ------------------------------------------------------------------------

    for (genvar band = 0; band < 4; band++) begin : g_clip
        dmx_band_clip u_clip (
            .clk        (clk_div4),
            .reset      (reset_div4),
            .scan_en    (scan_en),
            .playing    (band_playing[band]),
            .threshold  (threshold[15*band +: 15]),
            .sample_in  (band_sample[32*band +: 32]),
            .sample_out (clipped[32*band +: 32]),
            .excess     (band_excess[34*band +: 34])
        );
    end

    // ------------------------------------------------------------------------
    // Synthesis filter bank
    // ------------------------------------------------------------------------

    dmx_synthesis_bank #(
        .FILTER_TAPS (FILTER_TAPS)
    ) u_bank (
        .clk        (clk_div4),
        .reset      (reset_div4),
        .sample_in  (clipped),
        .valid_in   (tag_valid),
        .first_in   (tag_first),
        .last_in    (tag_last),
        .sample_out (bank_sample),
        .valid_out  (bank_valid),
        .first_out  (bank_first),
        .last_out   (bank_last)
    );

    // ------------------------------------------------------------------------
    // Egress and final clip
    // ------------------------------------------------------------------------

    dmx_egress u_egress (
        .clk          (clk_core),
        .reset        (reset_core),
        .core_phase   (core_phase),
        .bank_sample  (bank_sample),
        .bank_valid   (bank_valid),
        .bank_first   (bank_first),
        .bank_last    (bank_last),
        .final_clip   (cfg_final_clip),
        .dac_sample0  (dac_sample0),
        .dac_sample1  (dac_sample1),
        .dac_valid    (dac_valid),
        .excess       (final_excess),
        .excess_first (final_first),
        .excess_last  (final_last)
    );

    // ------------------------------------------------------------------------
    // Budget loop and converter status
    // ------------------------------------------------------------------------

    dmx_budget_loop u_loop (
        .clk_core           (clk_core),
        .clk_div4           (clk_div4),
        .reset_core         (reset_core),
        .reset_div4         (reset_div4),
        .core_phase         (core_phase),
        .tx_active          (tx_active),
        .band_playing       (band_playing),
        .cfg_band_threshold (cfg_band_threshold),
        .cfg_band_margin    (cfg_band_margin),
        .cfg_frame_length   (cfg_frame_length),
        .cfg_threshold_step (cfg_threshold_step),
        .cfg_threshold_min  (cfg_threshold_min),
        .cfg_loop_enable    (cfg_loop_enable),
        .band_excess        (band_excess),
        .final_excess       (final_excess),
        .final_first        (final_first),
        .final_last         (final_last),
        .dac_strobe         (dac_strobe),
        .dac_level          (dac_level),
        .threshold          (threshold),
        .tag_valid          (tag_valid),
        .tag_first          (tag_first),
        .tag_last           (tag_last),
        .st_frame_count     (st_frame_count),
        .st_level_min       (st_level_min),
        .st_level_max       (st_level_max),
        .st_strobe_count    (st_strobe_count)
    );

endmodule
