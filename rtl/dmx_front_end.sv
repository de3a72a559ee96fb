// ============================================================================
// dmx_front_end.sv : payload ingress, FIFO, unpacker and mapper
// ============================================================================

module dmx_front_end (
    input  logic         clk_core,
    input  logic         clk_div4,
    input  logic         reset_core,
    input  logic         reset_div4,
    input  logic         reset_entry,
    input  logic [1:0]   core_phase,
    input  logic         scan_en,

    input  logic [7:0]   pl_data,
    input  logic [1:0]   pl_band,
    input  logic         pl_sos,
    input  logic         pl_valid,
    output logic         pl_ready,
    input  logic         port_closed,

    input  logic [3:0]   cfg_band_enable,
    input  logic [7:0]   cfg_band_size,
    input  logic [27:0]  cfg_band_cp,

    output logic [3:0]   alloc_request,
    output logic [1:0]   alloc_size,
    output logic [6:0]   alloc_cp,
    input  logic [3:0]   alloc_grant,
    input  logic [39:0]  alloc_slot,

    output logic         map_valid,
    output logic         map_first,
    output logic         map_last,
    output logic [1:0]   map_band,
    output logic [1:0]   map_size,
    output logic [6:0]   map_cp,
    output logic [9:0]   map_slot,
    output logic [31:0]  map_u0,
    output logic [31:0]  map_l0,
    output logic [31:0]  map_u1,
    output logic [31:0]  map_l1,

    input  logic         tbl_request,
    input  logic         tbl_write,
    input  logic [10:0]  tbl_index,
    input  logic [15:0]  tbl_write_data,
    output logic         tbl_done,
    output logic [15:0]  tbl_read_data,

    output logic [63:0]  st_drops,
    output logic [31:0]  st_short_errors,
    output logic [31:0]  st_long_errors
);

    logic        write_room;
    logic        write_enable;
    logic [63:0] write_data;
    logic        head_valid;
    logic [63:0] head_word;
    logic        head_pop;
    logic        head_start;
    logic [1:0]  head_band;
    logic        symbol_start;
    logic        symbol_flush;
    logic        symbol_finish;
    logic        take_valid;
    logic [5:0]  take_bits;
    logic [6:0]  bit_count;
    logic [31:0] bit_window;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    dmx_ingress u_ingress (
        .clk          (clk_core),
        .reset        (reset_core),
        .reset_entry  (reset_entry),
        .pl_data      (pl_data),
        .pl_band      (pl_band),
        .pl_sos       (pl_sos),
        .pl_valid     (pl_valid),
        .pl_ready     (pl_ready),
        .write_room   (write_room),
        .port_closed  (port_closed),
        .write_enable (write_enable),
        .write_data   (write_data)
    );

    dmx_payload_fifo u_fifo (
        .clk_core     (clk_core),
        .clk_div4     (clk_div4),
        .reset_core   (reset_core),
        .reset_div4   (reset_div4),
        .scan_en      (scan_en),
        .core_phase   (core_phase),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_room   (write_room),
        .head_valid   (head_valid),
        .head_word    (head_word),
        .head_pop     (head_pop)
    );

    // ------------------------------------------------------------------------
    // Div4 side
    // ------------------------------------------------------------------------

    dmx_unpacker u_unpacker (
        .clk            (clk_div4),
        .reset          (reset_div4),
        .head_valid     (head_valid),
        .head_word      (head_word),
        .head_pop       (head_pop),
        .head_start     (head_start),
        .head_band      (head_band),
        .symbol_start   (symbol_start),
        .symbol_flush   (symbol_flush),
        .symbol_finish  (symbol_finish),
        .take_valid     (take_valid),
        .take_bits      (take_bits),
        .bit_count      (bit_count),
        .bit_window     (bit_window),
        .st_long_errors (st_long_errors)
    );

    dmx_mapper u_mapper (
        .clk             (clk_div4),
        .reset           (reset_div4),
        .scan_en         (scan_en),
        .cfg_band_enable (cfg_band_enable),
        .cfg_band_size   (cfg_band_size),
        .cfg_band_cp     (cfg_band_cp),
        .head_start      (head_start),
        .head_band       (head_band),
        .symbol_start    (symbol_start),
        .symbol_flush    (symbol_flush),
        .symbol_finish   (symbol_finish),
        .take_valid      (take_valid),
        .take_bits       (take_bits),
        .bit_count       (bit_count),
        .bit_window      (bit_window),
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
        .st_short_errors (st_short_errors)
    );

endmodule
