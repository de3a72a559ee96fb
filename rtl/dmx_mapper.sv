// ============================================================================
// dmx_mapper.sv : QAM mapper, symbol control and allocation
// ============================================================================

module dmx_mapper (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [3:0]   cfg_band_enable,
    input  logic [7:0]   cfg_band_size,
    input  logic [27:0]  cfg_band_cp,

    input  logic         head_start,
    input  logic [1:0]   head_band,
    output logic         symbol_start,
    output logic         symbol_flush,
    output logic         symbol_finish,
    output logic         take_valid,
    output logic [5:0]   take_bits,
    input  logic [6:0]   bit_count,
    input  logic [31:0]  bit_window,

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
    output logic [31:0]  st_short_errors
);

    typedef enum logic [1:0] {
        SYMBOL_IDLE,
        SYMBOL_WAIT,
        SYMBOL_RUN
    } symbol_state_t;

    symbol_state_t symbol_state;

    logic        gated_clk;
    logic        gate_enable;
    logic        tbl_busy;
    logic        group_valid;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // Open in reset, so that gated registers with a reset are cleared.
    assign gate_enable = reset | (symbol_state != SYMBOL_IDLE) | group_valid | tbl_request | tbl_busy;

    dmx_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Symbol control
    // ------------------------------------------------------------------------

    logic [1:0] symbol_band;
    logic [1:0] symbol_size;
    logic [6:0] symbol_cp;
    logic [9:0] symbol_slot;
    logic       group_last;
    logic       group_go;
    logic       zero_fill;
    logic       short_now;
    logic       granted;
    logic       withdraw;
    logic       start_disabled;
    logic [1:0] read_band;
    logic [1:0] read_size;
    logic [6:0] read_cp;
    logic       read_chained;
    logic [1:0] head_size;
    logic [6:0] head_cp;
    logic [7:0] head_cp_limit;
    logic [1:0] start_size;
    logic [6:0] start_cp;

    // Size and CP are taken together from the configuration of the head
    // word's band: by the read-ahead when it begins the symbol, otherwise at
    // the start.
    assign head_size     = cfg_band_size[2*head_band +: 2];
    assign head_cp_limit = 8'd16 << head_size;
    assign head_cp       = ({1'b0, cfg_band_cp[7*head_band +: 7]} > head_cp_limit)
                         ? 7'(head_cp_limit) : cfg_band_cp[7*head_band +: 7];
    assign start_size    = read_chained ? read_size : head_size;
    assign start_cp      = read_chained ? read_cp : head_cp;

    assign granted      = (symbol_state == SYMBOL_WAIT) & alloc_grant[symbol_band];
    assign withdraw     = (symbol_state == SYMBOL_WAIT) & ~alloc_grant[symbol_band]
                        & (~cfg_band_enable[symbol_band] | start_disabled);
    assign symbol_start = head_start
                        & ((symbol_state == SYMBOL_IDLE) | (group_go & group_last));

    always_ff @(posedge clk) begin
        if (reset) begin
            symbol_state  <= SYMBOL_IDLE;
            alloc_request <= 4'd0;
        end else begin
            if (symbol_start) begin
                symbol_state  <= SYMBOL_WAIT;
                alloc_request <= cfg_band_enable & (4'd1 << head_band);
            end else if (granted | withdraw) begin
                symbol_state  <= granted ? SYMBOL_RUN : SYMBOL_IDLE;
                alloc_request <= 4'd0;
            end else if (symbol_state == SYMBOL_WAIT) begin
                alloc_request <= 4'd1 << symbol_band;
            end else if (group_go & group_last) begin
                symbol_state  <= SYMBOL_IDLE;
            end
        end
    end

    assign alloc_size = symbol_size;
    assign alloc_cp   = symbol_cp;

    always_ff @(posedge clk) begin
        if (symbol_start) begin
            symbol_band    <= head_band;
            symbol_size    <= start_size;
            symbol_cp      <= start_cp;
            start_disabled <= ~cfg_band_enable[head_band];
        end
        if (granted) begin
            symbol_slot <= alloc_slot[10*symbol_band +: 10];
        end
    end

    always_ff @(posedge clk) begin
        if (reset | symbol_start) begin
            zero_fill <= 1'b0;
        end else if (group_go) begin
            zero_fill <= zero_fill | short_now;
        end
    end

    // ------------------------------------------------------------------------
    // Table read-ahead
    // ------------------------------------------------------------------------

    // Six words hold three pairs of upper and lower words. A pair serves two
    // groups and is released after the second, and a read takes two cycles to
    // reach the queue, so two pairs alone would stall every fourth group.
    // Once the running symbol's words are all read, the reader goes on with
    // the symbol waiting at the head, which then starts with a filled queue.
    // The chaining cycle already reads the new symbol's first word, whose
    // address is word 0 of the head word's band at every size.
    logic [5:0][47:0] queue_word;
    logic [2:0]       queue_write_slot;
    logic [1:0]       queue_read_pair;
    logic [2:0]       queue_reserved;
    logic [2:0]       queue_ready;
    logic [7:0]       word_count;
    logic [7:0]       table_word;
    logic             read_done;
    logic             chain;
    logic             read_request;
    logic             read_issued;
    logic             capture_pending;
    logic [63:0]      read_data;
    logic             queue_clear;
    logic             pair_done;
    logic             prepare;
    logic [6:0]       prepare_count;

    assign queue_clear  = (symbol_start & ~read_chained) | withdraw;
    assign pair_done    = prepare & prepare_count[0];
    assign read_done    = (word_count == (8'd16 << read_size));
    assign chain        = (symbol_state == SYMBOL_RUN) & read_done & head_start
                        & ~read_chained & ~symbol_start;
    assign table_word   = {1'b0, word_count[7:1]} + (word_count[0] ? (8'd8 << read_size) : 8'd0);
    assign read_request = ((((symbol_state == SYMBOL_WAIT) | (symbol_state == SYMBOL_RUN))
                           & ~read_done) | chain)
                        & (queue_reserved < 3'd6);

    always_ff @(posedge clk) begin
        if (reset | withdraw) begin
            read_chained <= 1'b0;
        end else if (chain | symbol_start) begin
            read_chained <= chain;
        end
    end

    always_ff @(posedge clk) begin
        if ((symbol_start & ~read_chained) | chain) begin
            read_band <= head_band;
            read_size <= head_size;
            read_cp   <= head_cp;
        end
    end

    dmx_mapper_table u_table (
        .clk            (clk),
        .gated_clk      (gated_clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .read_request   (read_request),
        .read_macro     (chain ? head_band[1] : read_band[1]),
        .read_address   (chain ? {head_band[0], 7'd0} : {read_band[0], table_word[6:0]}),
        .read_issued    (read_issued),
        .read_data      (read_data),
        .tbl_request    (tbl_request),
        .tbl_write      (tbl_write),
        .tbl_index      (tbl_index),
        .tbl_write_data (tbl_write_data),
        .tbl_done       (tbl_done),
        .tbl_read_data  (tbl_read_data),
        .tbl_busy       (tbl_busy)
    );

    always_ff @(posedge clk) begin
        if (reset | queue_clear) begin
            capture_pending  <= 1'b0;
            queue_write_slot <= 3'd0;
            queue_read_pair  <= 2'd0;
            queue_reserved   <= 3'd0;
            queue_ready      <= 3'd0;
        end else begin
            capture_pending <= read_issued;
            if (capture_pending) begin
                queue_write_slot <= (queue_write_slot == 3'd5) ? 3'd0 : queue_write_slot + 3'd1;
            end
            if (pair_done) begin
                queue_read_pair <= (queue_read_pair == 2'd2) ? 2'd0 : queue_read_pair + 2'd1;
            end
            queue_reserved <= queue_reserved + {2'b00, read_issued} - (pair_done ? 3'd2 : 3'd0);
            queue_ready    <= queue_ready + {2'b00, capture_pending} - (pair_done ? 3'd2 : 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (reset | queue_clear) begin
            word_count <= 8'd0;
        end else if (chain) begin
            word_count <= {7'd0, read_issued};
        end else if (read_issued) begin
            word_count <= word_count + 8'd1;
        end
    end

    // Bits 15:12 of an entry are always zero and are not kept.
    always_ff @(posedge gated_clk) begin
        if (capture_pending) begin
            queue_word[queue_write_slot] <= {read_data[59:48], read_data[43:32],
                                             read_data[27:16], read_data[11:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Group descriptor
    // ------------------------------------------------------------------------

    // The bit counts, gains and offsets of the next group are registered a
    // cycle ahead, so the group decision starts from flops.
    logic [47:0]     upper_word;
    logic [47:0]     lower_word;
    logic [3:0][3:0] point_bits;
    logic [3:0][7:0] point_gain;
    logic            descriptor_valid;
    logic            descriptor_first;
    logic            descriptor_last;
    logic [3:0][3:0] descriptor_bits;
    logic [3:0][7:0] descriptor_gain;
    logic [3:0][5:0] descriptor_offset;
    logic [5:0]      descriptor_need;
    logic            bits_ready;

    always_comb begin
        case (queue_read_pair)
            2'd1:    {lower_word, upper_word} = {queue_word[3], queue_word[2]};
            2'd2:    {lower_word, upper_word} = {queue_word[5], queue_word[4]};
            default: {lower_word, upper_word} = {queue_word[1], queue_word[0]};
        endcase
    end

    // Points in visiting order: X[k], X[k+N/2], X[k+1], X[k+1+N/2]
    always_comb begin
        logic [47:0] source_word;
        logic [11:0] entry;
        for (int point = 0; point < 4; point++) begin
            source_word       = point[0] ? lower_word : upper_word;
            entry             = source_word[24*prepare_count[0] + 12*point[1] +: 12];
            point_bits[point] = (entry[11:8] > 4'd8) ? 4'd8 : entry[11:8];
            point_gain[point] = entry[7:0];
        end
    end

    assign prepare = ((symbol_state == SYMBOL_WAIT) | (symbol_state == SYMBOL_RUN))
                   & (queue_ready >= 3'd2)
                   & ({1'b0, prepare_count} < (8'd16 << symbol_size))
                   & (~descriptor_valid | group_go);

    always_ff @(posedge clk) begin
        if (reset | symbol_start | withdraw) begin
            prepare_count    <= 7'd0;
            descriptor_valid <= 1'b0;
        end else if (prepare) begin
            prepare_count    <= prepare_count + 7'd1;
            descriptor_valid <= 1'b1;
        end else if (group_go) begin
            descriptor_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (prepare) begin
            descriptor_first <= (prepare_count == 7'd0);
            descriptor_last  <= (prepare_count == 7'((8'd16 << symbol_size) - 8'd1));
        end
    end

    always_ff @(posedge gated_clk) begin
        if (prepare) begin
            descriptor_bits      <= point_bits;
            descriptor_gain      <= point_gain;
            descriptor_offset[0] <= 6'd0;
            descriptor_offset[1] <= {2'b00, point_bits[0]};
            descriptor_offset[2] <= {2'b00, point_bits[0]} + {2'b00, point_bits[1]};
            descriptor_offset[3] <= {2'b00, point_bits[0]} + {2'b00, point_bits[1]}
                                  + {2'b00, point_bits[2]};
            descriptor_need      <= {2'b00, point_bits[0]} + {2'b00, point_bits[1]}
                                  + {2'b00, point_bits[2]} + {2'b00, point_bits[3]};
        end
    end

    // ------------------------------------------------------------------------
    // Group decision
    // ------------------------------------------------------------------------

    assign group_last = descriptor_last;
    assign bits_ready = (bit_count >= {1'b0, descriptor_need});

    // A missing bit with the next symbol already at the head can never
    // arrive, so the rest of the symbol is sent as zero.
    assign short_now = (symbol_state == SYMBOL_RUN) & descriptor_valid & ~zero_fill
                     & ~bits_ready & head_start;
    assign group_go  = (symbol_state == SYMBOL_RUN) & descriptor_valid
                     & (zero_fill | bits_ready | short_now);

    assign take_valid    = group_go & ~zero_fill & ~short_now;
    assign take_bits     = descriptor_need;
    assign symbol_flush  = short_now | withdraw;
    assign symbol_finish = take_valid & group_last;

    logic            group_first;
    logic            group_end;
    logic [3:0][7:0] group_raw;
    logic [3:0][3:0] group_bits;
    logic [3:0][7:0] group_gain;

    always_ff @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= group_go;
        end
        group_first <= descriptor_first;
        group_end   <= descriptor_last;
    end

    always_ff @(posedge gated_clk) begin
        if (group_go) begin
            for (int point = 0; point < 4; point++) begin
                group_raw[point]  <= 8'(bit_window >> descriptor_offset[point]);
                group_bits[point] <= descriptor_bits[point];
                group_gain[point] <= (zero_fill | short_now) ? 8'd0 : descriptor_gain[point];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Levels and outputs
    // ------------------------------------------------------------------------

    logic [3:0][31:0] point_value;

    for (genvar point = 0; point < 4; point++) begin : g_point
        dmx_mapper_point u_point (
            .raw_bits  (group_raw[point]),
            .bit_count (group_bits[point]),
            .gain      (group_gain[point]),
            .value     (point_value[point])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            map_valid <= 1'b0;
            map_first <= 1'b0;
            map_last  <= 1'b0;
        end else begin
            map_valid <= group_valid;
            map_first <= group_valid & group_first;
            map_last  <= group_valid & group_end;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (group_valid) begin
            map_u0 <= point_value[0];
            map_l0 <= point_value[1];
            map_u1 <= point_value[2];
            map_l1 <= point_value[3];
        end
        if (group_valid & group_first) begin
            map_band <= symbol_band;
            map_size <= symbol_size;
            map_cp   <= symbol_cp;
            map_slot <= symbol_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Drop and short error counters
    // ------------------------------------------------------------------------

    logic [15:0] band_drops;
    logic [7:0]  band_short_errors;

    assign band_drops        = st_drops[16*symbol_band +: 16];
    assign band_short_errors = st_short_errors[8*symbol_band +: 8];

    // Counters are written through constant part-selects, because Yosys
    // writes a variable one on the left back as a select with a negative
    // offset, which Verilator reads as zero.
    always_ff @(posedge clk) begin
        if (reset) begin
            st_drops <= '0;
        end else if (withdraw && (band_drops != 16'hffff)) begin
            for (int band = 0; band < 4; band++) begin
                if (symbol_band == 2'(band)) begin
                    st_drops[16*band +: 16] <= band_drops + 16'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            st_short_errors <= '0;
        end else if (short_now && (band_short_errors != 8'hff)) begin
            for (int band = 0; band < 4; band++) begin
                if (symbol_band == 2'(band)) begin
                    st_short_errors[8*band +: 8] <= band_short_errors + 8'd1;
                end
            end
        end
    end

endmodule
