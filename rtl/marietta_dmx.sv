// ============================================================================
// marietta_dmx.sv : Marietta-DMX transmit multiplexer, top level
// ============================================================================

module marietta_dmx #(
    parameter int FILTER_TAPS = 3
) (
    // Clocks, resets and test
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // Payload
    input  logic [7:0]  pl_data,
    input  logic [1:0]  pl_band,
    input  logic        pl_sos,
    input  logic        pl_valid,
    output logic        pl_ready,

    // Converter
    output logic [7:0]  dac_sample0,
    output logic [7:0]  dac_sample1,
    output logic        dac_valid,
    input  logic [2:0]  dac_strobe,
    input  logic [4:0]  dac_level,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp
);

    // Scan chains are stitched in the layout.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic       core_root;
    logic       hclk_root;
    logic       clk_div2;
    logic       clk_div4;
    logic       reset_divider;
    logic       reset_core;
    logic       reset_div2;
    logic       reset_div4;
    logic [1:0] core_phase;
    logic       div2_first;

    dmx_clock_mux u_core_mux (
        .functional_clk (clk_core),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (core_root)
    );

    dmx_clock_mux u_hclk_mux (
        .functional_clk (hclk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (hclk_root)
    );

    dmx_reset_sync u_reset_sync (
        .clk   (core_root),
        .rst_n (rst_core_n),
        .reset (reset_divider)
    );

    dmx_clock_gen u_clock_gen (
        .clk_core   (core_root),
        .reset      (reset_divider),
        .test_mode  (test_mode),
        .clk_div2   (clk_div2),
        .clk_div4   (clk_div4),
        .core_phase (core_phase),
        .div2_first (div2_first)
    );

    dmx_reset_control u_reset_control (
        .clk           (core_root),
        .reset_divider (reset_divider),
        .core_phase    (core_phase),
        .reset_core    (reset_core),
        .reset_div2    (reset_div2),
        .reset_div4    (reset_div4)
    );

    // ------------------------------------------------------------------------
    // Configuration port
    // ------------------------------------------------------------------------

    logic        cross_req;
    logic        cross_ack;
    logic [1:0]  cross_operation;
    logic [10:0] cross_address;
    logic [15:0] cross_write_data;
    logic [23:0] cross_read_data;

    logic [3:0]  image_band_enable;
    logic [7:0]  image_band_size;
    logic [27:0] image_band_cp;
    logic [59:0] image_band_threshold;
    logic [95:0] image_band_margin;
    logic [15:0] image_frame_length;
    logic [12:0] image_final_clip;
    logic [7:0]  image_threshold_step;
    logic [14:0] image_threshold_min;
    logic        image_loop_enable;

    logic [3:0]  cfg_band_enable;
    logic [7:0]  cfg_band_size;
    logic [27:0] cfg_band_cp;
    logic [59:0] cfg_band_threshold;
    logic [95:0] cfg_band_margin;
    logic [15:0] cfg_frame_length;
    logic [12:0] cfg_final_clip;
    logic [7:0]  cfg_threshold_step;
    logic [14:0] cfg_threshold_min;
    logic        cfg_loop_enable;
    logic        port_closed;

    logic        tbl_request;
    logic        tbl_write;
    logic [10:0] tbl_index;
    logic [15:0] tbl_write_data;
    logic        tbl_done;
    logic [15:0] tbl_read_data;

    logic [59:0] st_threshold;
    logic [63:0] st_drops;
    logic [63:0] st_underruns;
    logic [31:0] st_short_errors;
    logic [31:0] st_long_errors;
    logic [15:0] st_frame_count;
    logic [4:0]  st_level_min;
    logic [4:0]  st_level_max;
    logic [7:0]  st_strobe_count;

    dmx_ahb_regs u_ahb_regs (
        .hclk                 (hclk_root),
        .hresetn              (hresetn),
        .scan_en              (scan_en),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hsize            (ahb_hsize),
        .ahb_hready           (ahb_hready),
        .ahb_hwdata           (ahb_hwdata),
        .ahb_hrdata           (ahb_hrdata),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hresp            (ahb_hresp),
        .core_reset           (reset_div4),
        .cross_req            (cross_req),
        .cross_ack            (cross_ack),
        .cross_operation      (cross_operation),
        .cross_address        (cross_address),
        .cross_write_data     (cross_write_data),
        .cross_read_data      (cross_read_data),
        .image_band_enable    (image_band_enable),
        .image_band_size      (image_band_size),
        .image_band_cp        (image_band_cp),
        .image_band_threshold (image_band_threshold),
        .image_band_margin    (image_band_margin),
        .image_frame_length   (image_frame_length),
        .image_final_clip     (image_final_clip),
        .image_threshold_step (image_threshold_step),
        .image_threshold_min  (image_threshold_min),
        .image_loop_enable    (image_loop_enable)
    );

    dmx_core_port u_core_port (
        .clk                  (clk_div4),
        .reset                (reset_div4),
        .scan_en              (scan_en),
        .cross_req            (cross_req),
        .cross_ack            (cross_ack),
        .cross_operation      (cross_operation),
        .cross_address        (cross_address),
        .cross_write_data     (cross_write_data),
        .cross_read_data      (cross_read_data),
        .image_band_enable    (image_band_enable),
        .image_band_size      (image_band_size),
        .image_band_cp        (image_band_cp),
        .image_band_threshold (image_band_threshold),
        .image_band_margin    (image_band_margin),
        .image_frame_length   (image_frame_length),
        .image_final_clip     (image_final_clip),
        .image_threshold_step (image_threshold_step),
        .image_threshold_min  (image_threshold_min),
        .image_loop_enable    (image_loop_enable),
        .cfg_band_enable      (cfg_band_enable),
        .cfg_band_size        (cfg_band_size),
        .cfg_band_cp          (cfg_band_cp),
        .cfg_band_threshold   (cfg_band_threshold),
        .cfg_band_margin      (cfg_band_margin),
        .cfg_frame_length     (cfg_frame_length),
        .cfg_final_clip       (cfg_final_clip),
        .cfg_threshold_step   (cfg_threshold_step),
        .cfg_threshold_min    (cfg_threshold_min),
        .cfg_loop_enable      (cfg_loop_enable),
        .port_closed          (port_closed),
        .tbl_request          (tbl_request),
        .tbl_write            (tbl_write),
        .tbl_index            (tbl_index),
        .tbl_write_data       (tbl_write_data),
        .tbl_done             (tbl_done),
        .tbl_read_data        (tbl_read_data),
        .st_threshold         (st_threshold),
        .st_drops             (st_drops),
        .st_underruns         (st_underruns),
        .st_short_errors      (st_short_errors),
        .st_long_errors       (st_long_errors),
        .st_frame_count       (st_frame_count),
        .st_level_min         (st_level_min),
        .st_level_max         (st_level_max),
        .st_strobe_count      (st_strobe_count)
    );

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic [3:0]   alloc_request;
    logic [1:0]   alloc_size;
    logic [6:0]   alloc_cp;
    logic [3:0]   alloc_grant;
    logic [39:0]  alloc_slot;

    logic         map_valid;
    logic         map_first;
    logic         map_last;
    logic [1:0]   map_band;
    logic [1:0]   map_size;
    logic [6:0]   map_cp;
    logic [9:0]   map_slot;
    logic [31:0]  map_u0;
    logic [31:0]  map_l0;
    logic [31:0]  map_u1;
    logic [31:0]  map_l1;

    logic         ifft_valid;
    logic         ifft_first;
    logic         ifft_last;
    logic [1:0]   ifft_band;
    logic [1:0]   ifft_size;
    logic [9:0]   ifft_slot;
    logic [31:0]  ifft_u;
    logic [31:0]  ifft_l;

    logic [127:0] band_sample;
    logic [3:0]   band_playing;
    logic         tx_active;

    dmx_front_end u_front_end (
        .clk_core        (core_root),
        .clk_div4        (clk_div4),
        .reset_core      (reset_core),
        .reset_div4      (reset_div4),
        .reset_entry     (reset_divider),
        .core_phase      (core_phase),
        .scan_en         (scan_en),
        .pl_data         (pl_data),
        .pl_band         (pl_band),
        .pl_sos          (pl_sos),
        .pl_valid        (pl_valid),
        .pl_ready        (pl_ready),
        .port_closed     (port_closed),
        .cfg_band_enable (cfg_band_enable),
        .cfg_band_size   (cfg_band_size),
        .cfg_band_cp     (cfg_band_cp),
        .alloc_request   (alloc_request),
        .alloc_size      (alloc_size),
        .alloc_cp        (alloc_cp),
        .alloc_grant     (alloc_grant),
        .alloc_slot      (alloc_slot),
        .map_valid       (map_valid),
        .map_first       (map_first),
        .map_last        (map_last),
        .map_band        (map_band),
        .map_size        (map_size),
        .map_cp          (map_cp),
        .map_slot        (map_slot),
        .map_u0          (map_u0),
        .map_l0          (map_l0),
        .map_u1          (map_u1),
        .map_l1          (map_l1),
        .tbl_request     (tbl_request),
        .tbl_write       (tbl_write),
        .tbl_index       (tbl_index),
        .tbl_write_data  (tbl_write_data),
        .tbl_done        (tbl_done),
        .tbl_read_data   (tbl_read_data),
        .st_drops        (st_drops),
        .st_short_errors (st_short_errors),
        .st_long_errors  (st_long_errors)
    );

    dmx_ifft u_ifft (
        .clk_div2   (clk_div2),
        .reset_div2 (reset_div2),
        .div2_first (div2_first),
        .scan_en    (scan_en),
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

    dmx_buffer_bank u_buffer_bank (
        .clk_div2        (clk_div2),
        .clk_div4        (clk_div4),
        .reset_div2      (reset_div2),
        .reset_div4      (reset_div4),
        .div2_first      (div2_first),
        .scan_en         (scan_en),
        .cfg_band_enable (cfg_band_enable),
        .ifft_valid      (ifft_valid),
        .ifft_first      (ifft_first),
        .ifft_last       (ifft_last),
        .ifft_band       (ifft_band),
        .ifft_size       (ifft_size),
        .ifft_slot       (ifft_slot),
        .ifft_u          (ifft_u),
        .ifft_l          (ifft_l),
        .alloc_request   (alloc_request),
        .alloc_size      (alloc_size),
        .alloc_cp        (alloc_cp),
        .alloc_grant     (alloc_grant),
        .alloc_slot      (alloc_slot),
        .band_sample     (band_sample),
        .band_playing    (band_playing),
        .tx_active       (tx_active),
        .st_underruns    (st_underruns)
    );

    dmx_back_end #(
        .FILTER_TAPS (FILTER_TAPS)
    ) u_back_end (
        .clk_core           (core_root),
        .clk_div4           (clk_div4),
        .reset_core         (reset_core),
        .reset_div4         (reset_div4),
        .core_phase         (core_phase),
        .scan_en            (scan_en),
        .band_sample        (band_sample),
        .band_playing       (band_playing),
        .tx_active          (tx_active),
        .cfg_band_threshold (cfg_band_threshold),
        .cfg_band_margin    (cfg_band_margin),
        .cfg_frame_length   (cfg_frame_length),
        .cfg_final_clip     (cfg_final_clip),
        .cfg_threshold_step (cfg_threshold_step),
        .cfg_threshold_min  (cfg_threshold_min),
        .cfg_loop_enable    (cfg_loop_enable),
        .dac_sample0        (dac_sample0),
        .dac_sample1        (dac_sample1),
        .dac_valid          (dac_valid),
        .dac_strobe         (dac_strobe),
        .dac_level          (dac_level),
        .st_threshold       (st_threshold),
        .st_frame_count     (st_frame_count),
        .st_level_min       (st_level_min),
        .st_level_max       (st_level_max),
        .st_strobe_count    (st_strobe_count)
    );

endmodule
