// ============================================================================
// dmx_buffer_bank.sv : symbol buffers of the four bands
// ============================================================================

module dmx_buffer_bank (
    input  logic         clk_div2,
    input  logic         clk_div4,
    input  logic         reset_div2,
    input  logic         reset_div4,
    input  logic         div2_first,
    input  logic         scan_en,
    input  logic [3:0]   cfg_band_enable,

    input  logic         ifft_valid,
    input  logic         ifft_first,
    input  logic         ifft_last,
    input  logic [1:0]   ifft_band,
    input  logic [1:0]   ifft_size,
    input  logic [9:0]   ifft_slot,
    input  logic [31:0]  ifft_u,
    input  logic [31:0]  ifft_l,

    input  logic [3:0]   alloc_request,
    input  logic [1:0]   alloc_size,
    input  logic [6:0]   alloc_cp,
    output logic [3:0]   alloc_grant,
    output logic [39:0]  alloc_slot,

    output logic [127:0] band_sample,
    output logic [3:0]   band_playing,
    output logic         tx_active,
    output logic [63:0]  st_underruns
);

    logic [3:0] start_idle;
    logic [3:0] start_ready;
    logic [3:0] ring_full;
    logic [3:0] start;
    logic [3:0] playing_early;

    // Bands
    for (genvar b = 0; b < 4; b++) begin : g_band
        dmx_symbol_buffer #(
            .BAND (2'(b))
        ) u_buffer (
            .clk_div2      (clk_div2),
            .clk_div4      (clk_div4),
            .reset_div2    (reset_div2),
            .reset_div4    (reset_div4),
            .div2_first    (div2_first),
            .scan_en       (scan_en),
            .band_enable   (cfg_band_enable[b]),
            .ifft_valid    (ifft_valid),
            .ifft_first    (ifft_first),
            .ifft_last     (ifft_last),
            .ifft_band     (ifft_band),
            .ifft_slot     (ifft_slot),
            .ifft_u        (ifft_u),
            .ifft_l        (ifft_l),
            .alloc_request (alloc_request[b]),
            .alloc_size    (alloc_size),
            .alloc_cp      (alloc_cp),
            .alloc_grant   (alloc_grant[b]),
            .alloc_slot    (alloc_slot[10*b +: 10]),
            .start_idle    (start_idle[b]),
            .start_ready   (start_ready[b]),
            .ring_full     (ring_full[b]),
            .start         (start[b]),
            .playing_early (playing_early[b]),
            .band_sample   (band_sample[32*b +: 32]),
            .band_playing  (band_playing[b]),
            .underruns     (st_underruns[16*b +: 16])
        );
    end

    // Start and activity
    dmx_playback_control u_control (
        .clk_div4      (clk_div4),
        .reset_div4    (reset_div4),
        .start_idle    (start_idle),
        .start_ready   (start_ready),
        .ring_full     (ring_full),
        .playing_early (playing_early),
        .start         (start),
        .tx_active     (tx_active)
    );

endmodule
