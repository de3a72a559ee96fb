// ============================================================================
// dmx_symbol_buffer.sv : symbol ring, writer and reader of one band
// ============================================================================

module dmx_symbol_buffer #(
    parameter logic [1:0] BAND = 2'd0
) (
    input  logic        clk_div2,
    input  logic        clk_div4,
    input  logic        reset_div2,
    input  logic        reset_div4,
    input  logic        div2_first,
    input  logic        scan_en,
    input  logic        band_enable,

    input  logic        ifft_valid,
    input  logic        ifft_first,
    input  logic        ifft_last,
    input  logic [1:0]  ifft_band,
    input  logic [9:0]  ifft_slot,
    input  logic [31:0] ifft_u,
    input  logic [31:0] ifft_l,

    input  logic        alloc_request,
    input  logic [1:0]  alloc_size,
    input  logic [6:0]  alloc_cp,
    output logic        alloc_grant,
    output logic [9:0]  alloc_slot,

    output logic        start_idle,
    output logic        start_ready,
    output logic        ring_full,
    input  logic        start,
    output logic        playing_early,

    output logic [31:0] band_sample,
    output logic        band_playing,
    output logic [15:0] underruns
);

    // A stopping band sends four zeros with band_playing still high, so the
    // band clip holds a zero before its clock gate closes.
    localparam logic [2:0]  DRAIN_LAST  = 3'd3;

    // ------------------------------------------------------------------------
    // Writer (div2)
    // ------------------------------------------------------------------------

    logic       write_active;
    logic [7:0] write_count;
    logic [7:0] write_address;
    logic       written_toggle;
    logic [1:0] written_slot;

    assign write_active  = ifft_valid & (ifft_band == BAND);
    assign write_address = ifft_slot[7:0] + (ifft_first ? 8'd0 : write_count);

    always_ff @(posedge clk_div2) begin
        if (write_active)
            write_count <= ifft_first ? 8'd1 : write_count + 8'd1;
    end

    always_ff @(posedge clk_div2) begin
        if (reset_div2)
            written_toggle <= 1'b0;
        else if (write_active & ifft_last)
            written_toggle <= ~written_toggle;
    end

    always_ff @(posedge clk_div2) begin
        if (write_active & ifft_last)
            written_slot <= ifft_slot[9:8];
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic        read_enable_q;
    logic [1:0]  read_macro_q;
    logic [7:0]  read_address_q;
    logic        lower_q;
    logic [3:0]  write_select;
    logic [3:0]  read_select;
    logic [63:0] read_data [4];
    logic [63:0] read_word;
    logic [31:0] prefetch;
    logic [3:0]  macro_clk;

    for (genvar m = 0; m < 4; m++) begin : g_macro
        // The read is enabled for the div2 edge in the middle of the div4
        // period, so its word is on read_data while div2_first is low.
        assign write_select[m] = write_active & (ifft_slot[9:8] == m);
        assign read_select[m]  = read_enable_q & (read_macro_q == m) & div2_first;

        // The macro holds its read word between enabled edges, so its clock
        // runs only at the edges that read or write it.
        dmx_clock_gate u_gate (
            .clk         (clk_div2),
            .enable      (write_select[m] | read_select[m]),
            .test_enable (scan_en),
            .gated_clk   (macro_clk[m])
        );

        dmx_ram_256x64 u_ram (
            .clk        (macro_clk[m]),
            .enable     (write_select[m] | read_select[m]),
            .write      (write_select[m]),
            .address    (write_select[m] ? write_address : read_address_q),
            .write_data ({ifft_u, ifft_l}),
            .read_data  (read_data[m])
        );
    end

    assign read_word = read_data[read_macro_q];

    // Loads at the div4 edge only (phase rule), so the div4 side sees a
    // sample that is stable for the whole period.
    always_ff @(posedge clk_div2) begin
        if (!div2_first && read_enable_q)
            prefetch <= lower_q ? read_word[31:0] : read_word[63:32];
    end

    // ------------------------------------------------------------------------
    // Symbol-written flag (div2 to div4)
    // ------------------------------------------------------------------------

    logic written_seen;
    logic written_event;

    always_ff @(posedge clk_div4) begin
        if (reset_div4)
            written_seen <= 1'b0;
        else
            written_seen <= written_toggle;
    end

    assign written_event = written_toggle ^ written_seen;

    // ------------------------------------------------------------------------
    // Ring state (div4)
    // ------------------------------------------------------------------------

    logic [3:0] slot_used;
    logic [3:0] slot_closed;
    logic [3:0] slot_count   [4];
    logic [1:0] slot_size    [4];
    logic [6:0] slot_cp      [4];
    logic [3:0] slot_pending [4];
    logic [9:0] slot_samples [4];
    logic [1:0] cursor;

    logic [3:0] slot_ready;
    logic       nothing_pending;

    for (genvar s = 0; s < 4; s++) begin : g_slot_ready
        assign slot_ready[s] = slot_used[s] & slot_closed[s] & (slot_pending[s] == 4'd0);
    end

    assign nothing_pending = (slot_pending[0] == 4'd0) & (slot_pending[1] == 4'd0)
                           & (slot_pending[2] == 4'd0) & (slot_pending[3] == 4'd0);

    // ------------------------------------------------------------------------
    // Reader state (div4)
    // ------------------------------------------------------------------------

    logic       running;
    logic       active;
    logic       in_symbol;
    logic       in_prefix;
    logic       stop_request;
    logic       draining;
    logic [2:0] drain_count;

    logic [1:0] next_slot;
    logic [2:0] next_index;
    logic [9:0] next_started;
    logic       next_ready;

    logic [1:0] current_slot;
    logic [2:0] current_index;
    logic       current_last;
    logic [1:0] current_size;
    logic [8:0] current_time;

    logic       restart;
    logic       start_waiting;

    assign next_ready = slot_ready[next_slot];

    // The ring starts empty only once every symbol still in the IFFT has
    // been written, so no old symbol lands in a restarted ring.
    assign restart = band_enable & ~running & ~active & ~draining & nothing_pending;

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    logic       cursor_free;
    logic       cursor_open;
    logic       same_kind;
    logic [3:0] capacity;
    logic [6:0] cp_limit;
    logic [6:0] cp_limited;
    logic [9:0] symbol_samples;
    logic       running_dry;
    logic       close_now;
    logic       close_other;
    logic       grant_now;
    logic [3:0] grant_count;
    logic [7:0] grant_base;

    always_comb begin
        case (alloc_size)
            2'd0:    cp_limit = 7'd16;
            2'd1:    cp_limit = 7'd32;
            2'd2:    cp_limit = 7'd64;
            default: cp_limit = 7'd127;
        endcase
    end

    assign cp_limited     = (alloc_cp > cp_limit) ? cp_limit : alloc_cp;
    assign symbol_samples = (10'd64 << alloc_size) + 10'(cp_limited);
    assign capacity    = 4'd8 >> alloc_size;
    assign cursor_free = ~slot_used[cursor];
    assign cursor_open = slot_used[cursor] & ~slot_closed[cursor];
    assign same_kind   = (alloc_size == slot_size[cursor]) & (cp_limited == slot_cp[cursor]);

    // Samples that the reader plays before it needs the open slot: the rest
    // of its symbol and every symbol of the closed slots ahead of the cursor,
    // written or not.
    logic [1:0]  ahead_slot  [3];
    logic [2:0]  ahead_chain;
    logic [9:0]  ahead_part  [3];
    logic [9:0]  current_left;
    logic [11:0] ahead_samples;
    logic [11:0] close_guard;

    always_comb begin
        for (int k = 0; k < 3; k++)
            ahead_slot[k] = next_slot + 2'(k);
        ahead_chain[0] = slot_used[ahead_slot[0]] & slot_closed[ahead_slot[0]];
        ahead_chain[1] = ahead_chain[0] & slot_used[ahead_slot[1]] & slot_closed[ahead_slot[1]];
        ahead_chain[2] = ahead_chain[1] & slot_used[ahead_slot[2]] & slot_closed[ahead_slot[2]];
        ahead_part[0]  = ahead_chain[0] ? slot_samples[ahead_slot[0]] - next_started : 10'd0;
        ahead_part[1]  = ahead_chain[1] ? slot_samples[ahead_slot[1]] : 10'd0;
        ahead_part[2]  = ahead_chain[2] ? slot_samples[ahead_slot[2]] : 10'd0;
        ahead_samples  = 12'(current_left) + 12'(ahead_part[0]) + 12'(ahead_part[1]) + 12'(ahead_part[2]);
    end

    // A symbol granted into the open slot is written N/4 + 141 div4 cycles
    // after its grant, so the slot takes it only while the reader has that
    // much ahead of it, with 16 cycles to spare.
    always_comb begin
        case (slot_size[cursor])
            2'd0:    close_guard = 12'd173;
            2'd1:    close_guard = 12'd189;
            2'd2:    close_guard = 12'd221;
            default: close_guard = 12'd285;
        endcase
    end

    assign running_dry = ahead_samples < close_guard;
    assign close_now   = cursor_open & running_dry;
    assign close_other    = cursor_open & running & alloc_request & ~same_kind;

    assign grant_now = running & band_enable & alloc_request & ~alloc_grant
                     & (cursor_free | (cursor_open & same_kind & ~close_now));

    assign grant_count = cursor_free ? 4'd1 : slot_count[cursor] + 4'd1;
    assign grant_base  = cursor_free ? 8'd0 : 8'({slot_count[cursor], 5'd0} << alloc_size);

    always_ff @(posedge clk_div4) begin
        if (reset_div4)
            alloc_grant <= 1'b0;
        else
            alloc_grant <= grant_now;
    end

    always_ff @(posedge clk_div4) begin
        if (grant_now)
            alloc_slot <= {cursor, grant_base};
    end

    always_ff @(posedge clk_div4) begin
        if (grant_now) begin
            slot_count[cursor]   <= grant_count;
            slot_size[cursor]    <= alloc_size;
            slot_cp[cursor]      <= cp_limited;
            slot_samples[cursor] <= (cursor_free ? 10'd0 : slot_samples[cursor]) + symbol_samples;
        end
    end

    // ------------------------------------------------------------------------
    // Reader sequencing
    // ------------------------------------------------------------------------

    logic [1:0] take_size;
    logic [6:0] take_cp;
    logic [9:0] take_length;
    logic       take_last;
    logic [8:0] current_end;
    logic       symbol_end;
    logic       take;

    assign take_size   = slot_size[next_slot];
    assign take_cp     = slot_cp[next_slot];
    assign take_length = 10'd64 << take_size;
    assign take_last   = ({1'b0, next_index} + 4'd1) == slot_count[next_slot];

    always_comb begin
        case (current_size)
            2'd0:    current_end = 9'd63;
            2'd1:    current_end = 9'd127;
            2'd2:    current_end = 9'd255;
            default: current_end = 9'd511;
        endcase
    end

    assign symbol_end    = in_symbol & ~in_prefix & (current_time == current_end);
    assign current_left  = in_symbol ? 10'(current_end) + 10'd1 - 10'(current_time)
                                       + (in_prefix ? 10'(current_end) + 10'd1 : 10'd0)
                                     : 10'd0;
    assign start_idle    = band_enable & ~active & ~draining;
    assign start_waiting = running & start_idle;
    assign start_ready   = start_waiting & next_ready;

    // The cursor slot is closed only when all four slots are, so the band can
    // take no further symbol. It then starts without the other bands, or its
    // held request would stop the mapper before their first symbols.
    assign ring_full = slot_used[cursor] & slot_closed[cursor];

    assign take = next_ready & ((start_ready & start)
                              | (active & band_enable & ~stop_request & (symbol_end | ~in_symbol)));

    // Slot bookkeeping
    always_ff @(posedge clk_div4) begin
        if (reset_div4 || restart) begin
            slot_used   <= 4'd0;
            slot_closed <= 4'd0;
            cursor      <= 2'd0;
        end else begin
            if (grant_now) begin
                slot_used[cursor] <= 1'b1;
                if (grant_count == capacity) begin
                    slot_closed[cursor] <= 1'b1;
                    cursor              <= cursor + 2'd1;
                end
            end else if (close_now || close_other) begin
                slot_closed[cursor] <= 1'b1;
                cursor              <= cursor + 2'd1;
            end

            if (symbol_end && current_last) begin
                slot_used[current_slot]   <= 1'b0;
                slot_closed[current_slot] <= 1'b0;
            end
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_pending
        logic add;
        logic remove;

        assign add    = grant_now & (cursor == s);
        assign remove = written_event & (written_slot == s);

        always_ff @(posedge clk_div4) begin
            if (reset_div4)
                slot_pending[s] <= 4'd0;
            else if (add && !remove)
                slot_pending[s] <= slot_pending[s] + 4'd1;
            else if (remove && !add)
                slot_pending[s] <= slot_pending[s] - 4'd1;
        end
    end

    // Band state
    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            running      <= 1'b0;
            active       <= 1'b0;
            in_symbol    <= 1'b0;
            stop_request <= 1'b0;
            draining     <= 1'b0;
            drain_count  <= 3'd0;
        end else begin
            if (!band_enable)
                running <= 1'b0;
            else if (restart)
                running <= 1'b1;

            if (active && !band_enable)
                stop_request <= 1'b1;

            if (take) begin
                active    <= 1'b1;
                in_symbol <= 1'b1;
            end else if (active && (stop_request || !band_enable) && (symbol_end || !in_symbol)) begin
                active       <= 1'b0;
                in_symbol    <= 1'b0;
                stop_request <= 1'b0;
                draining     <= 1'b1;
                drain_count  <= 3'd0;
            end else if (symbol_end) begin
                in_symbol <= 1'b0;
            end

            if (draining) begin
                drain_count <= drain_count + 3'd1;
                if (drain_count == DRAIN_LAST)
                    draining <= 1'b0;
            end
        end
    end

    // Read pointer
    always_ff @(posedge clk_div4) begin
        if (reset_div4 || restart) begin
            next_slot    <= 2'd0;
            next_index   <= 3'd0;
            next_started <= 10'd0;
        end else if (take) begin
            if (take_last) begin
                next_slot    <= next_slot + 2'd1;
                next_index   <= 3'd0;
                next_started <= 10'd0;
            end else begin
                next_index   <= next_index + 3'd1;
                next_started <= next_started + 10'(take_length) + 10'(take_cp);
            end
        end
    end

    // Current symbol
    always_ff @(posedge clk_div4) begin
        if (take) begin
            current_slot  <= next_slot;
            current_index <= next_index;
            current_last  <= take_last;
            current_size  <= take_size;
            current_time  <= (take_cp == 7'd0) ? 9'd0 : 9'(take_length - 10'(take_cp));
            in_prefix     <= (take_cp != 7'd0);
        end else if (in_symbol) begin
            if (current_time == current_end) begin
                current_time <= 9'd0;
                in_prefix    <= 1'b0;
            end else begin
                current_time <= current_time + 9'd1;
            end
        end
    end

    // Underrun count
    always_ff @(posedge clk_div4) begin
        if (reset_div4)
            underruns <= 16'd0;
        else if (active && !in_symbol && underruns != 16'hffff)
            underruns <= underruns + 16'd1;
    end

    // ------------------------------------------------------------------------
    // Read address
    // ------------------------------------------------------------------------

    // Word index*N/2 + bitreverse(t mod N/2), where the symbol's base is a
    // multiple of N/2, so the two parts are concatenated, not added.
    logic [7:0] read_address;
    logic       lower_half;

    always_comb begin
        read_address = 8'd0;
        case (current_size)
            2'd0: begin
                read_address[7:5] = current_index;
                for (int i = 0; i < 5; i++)
                    read_address[i] = current_time[4 - i];
                lower_half = current_time[5];
            end
            2'd1: begin
                read_address[7:6] = current_index[1:0];
                for (int i = 0; i < 6; i++)
                    read_address[i] = current_time[5 - i];
                lower_half = current_time[6];
            end
            2'd2: begin
                read_address[7] = current_index[0];
                for (int i = 0; i < 7; i++)
                    read_address[i] = current_time[6 - i];
                lower_half = current_time[7];
            end
            default: begin
                for (int i = 0; i < 8; i++)
                    read_address[i] = current_time[7 - i];
                lower_half = current_time[8];
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Output pipeline
    // ------------------------------------------------------------------------

    logic valid_q;
    logic valid_q2;
    logic playing_q;
    logic playing_q2;

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            read_enable_q <= 1'b0;
            valid_q       <= 1'b0;
            valid_q2      <= 1'b0;
            playing_q     <= 1'b0;
            playing_q2    <= 1'b0;
            band_playing  <= 1'b0;
        end else begin
            read_enable_q <= in_symbol;
            valid_q       <= in_symbol;
            valid_q2      <= valid_q;
            playing_q     <= active | draining;
            playing_q2    <= playing_q;
            band_playing  <= playing_q2;
        end
    end

    always_ff @(posedge clk_div4) begin
        read_macro_q   <= current_slot;
        read_address_q <= read_address;
        lower_q        <= lower_half;
    end

    always_ff @(posedge clk_div4) begin
        band_sample <= valid_q2 ? prefetch : 32'd0;
    end

    assign playing_early = playing_q2;

endmodule
