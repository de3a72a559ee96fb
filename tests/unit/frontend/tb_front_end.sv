// ============================================================================
// tb_front_end.sv : front end unit testbench against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_front_end;

    localparam int MAX_BYTES  = 65536;
    localparam int MAX_GROUPS = 16384;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0]  config_word   [0:63];
    logic [11:0]  payload       [0:MAX_BYTES-1];
    logic [15:0]  table_entry   [0:2047];
    logic [159:0] expected      [0:MAX_GROUPS-1];
    logic [15:0]  symbol_counts [0:MAX_GROUPS-1];

    int total_bytes;
    int total_groups;
    int gap_percent;
    int grant_delay;
    int table_percent;
    int timeout_cycles;
    int withdraw_count;
    int min_blocked;
    int max_span;
    int rate_check;
    int switch_max;
    int min_close;
    int total_symbols;
    int errors;

    initial begin
        string directory;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors directory given");
        end
        $readmemh({directory, "/config.hex"}, config_word);
        $readmemh({directory, "/payload.hex"}, payload);
        $readmemh({directory, "/table.hex"}, table_entry);
        $readmemh({directory, "/expect.hex"}, expected);
        $readmemh({directory, "/counts.hex"}, symbol_counts);
        total_bytes    = config_word[0];
        total_groups   = config_word[1];
        total_symbols  = config_word[2];
        gap_percent    = config_word[21];
        grant_delay    = config_word[22];
        table_percent  = config_word[23];
        timeout_cycles = config_word[24];
        min_blocked    = config_word[25];
        max_span       = config_word[26];
        rate_check     = config_word[27];
        switch_max     = config_word[28];
        min_close      = config_word[34];
        withdraw_count = config_word[35];
        cfg_band_size  = config_word[4][7:0];
        cfg_band_cp    = {config_word[8][6:0], config_word[7][6:0], config_word[6][6:0], config_word[5][6:0]};
    end

    // Size code and limited CP of a band in the first or second configuration
    function automatic logic [8:0] band_pair(int band, bit second);
        logic [1:0] size;
        int         cp;
        size = 2'(config_word[second ? 29 : 4] >> (2 * band));
        cp   = config_word[(second ? 30 : 5) + band];
        return {size, 7'(cp < (16 << size) ? cp : (16 << size))};
    endfunction

    function automatic bit withdraw_target(int ordinal);
        for (int index = 0; index < withdraw_count; index++) begin
            if (config_word[36 + index] == ordinal) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic report_error(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic       clk_core = 1'b0;
    logic       clk_div4;
    logic [1:0] core_phase;
    logic       div4_enable;
    logic       reset_entry;
    logic       reset_core;
    logic       reset_div4;
    int         reset_cycles;
    longint     core_cycles;

    always #0.5 clk_core = ~clk_core;

    // reset_entry stands for the reset synchronizer's output, so it asserts
    // one core cycle ahead of reset_core and releases when the divider starts.
    always @(posedge clk_core) begin
        if (reset_cycles < 12) begin
            reset_cycles <= reset_cycles + 1;
            core_phase   <= 2'd0;
            div4_enable  <= 1'b0;
            reset_core   <= 1'b1;
            reset_div4   <= 1'b1;
        end else begin
            reset_entry <= 1'b0;
            core_phase  <= core_phase + 2'd1;
            div4_enable <= (core_phase == 2'd2);
            if (core_phase == 2'd3) begin
                reset_core <= 1'b0;
                reset_div4 <= 1'b0;
            end
        end
        core_cycles <= core_cycles + 1;
    end

    initial begin
        reset_cycles = 0;
        core_cycles  = 0;
        errors       = 0;
        core_phase   = 2'd0;
        div4_enable  = 1'b0;
        reset_entry  = 1'b1;
        reset_core   = 1'b0;
        reset_div4   = 1'b1;
    end

    dmx_clock_gate u_div4_gate (
        .clk         (clk_core),
        .enable      (div4_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_div4)
    );

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [7:0]   pl_data;
    logic [1:0]   pl_band;
    logic         pl_sos;
    logic         pl_valid;
    logic         pl_ready;
    logic [3:0]   cfg_band_enable;
    logic [7:0]   cfg_band_size;
    logic [27:0]  cfg_band_cp;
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
    logic         tbl_request;
    logic         tbl_write;
    logic [10:0]  tbl_index;
    logic [15:0]  tbl_write_data;
    logic         tbl_done;
    logic [15:0]  tbl_read_data;
    logic [63:0]  st_drops;
    logic [31:0]  st_short_errors;
    logic [31:0]  st_long_errors;

    dmx_front_end u_dut (
        .clk_core        (clk_core),
        .clk_div4        (clk_div4),
        .reset_core      (reset_core),
        .reset_div4      (reset_div4),
        .reset_entry     (reset_entry),
        .core_phase      (core_phase),
        .scan_en         (1'b0),
        .pl_data         (pl_data),
        .pl_band         (pl_band),
        .pl_sos          (pl_sos),
        .pl_valid        (pl_valid),
        .pl_ready        (pl_ready),
        .port_closed     (1'b0),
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

    // ------------------------------------------------------------------------
    // Payload source
    // ------------------------------------------------------------------------

    logic   stream_go;
    int     bytes_sent;
    longint blocked_cycles;

    initial begin
        stream_go      = 1'b0;
        bytes_sent     = 0;
        blocked_cycles = 0;
        pl_valid       = 1'b0;
        pl_data        = 8'd0;
        pl_band        = 2'd0;
        pl_sos         = 1'b0;
    end

    always @(posedge clk_core) begin
        if (pl_valid & pl_ready) begin
            bytes_sent <= bytes_sent + 1;
        end
        if (pl_valid & ~pl_ready & ~reset_core) begin
            blocked_cycles <= blocked_cycles + 1;
        end
    end

    always @(negedge clk_core) begin
        if (stream_go && bytes_sent < total_bytes) begin
            pl_valid <= ($urandom_range(99) >= gap_percent);
            pl_sos   <= payload[bytes_sent][10];
            pl_band  <= payload[bytes_sent][9:8];
            pl_data  <= payload[bytes_sent][7:0];
        end else begin
            pl_valid <= 1'b0;
            pl_data  <= 8'hxx;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration and allocator
    // ------------------------------------------------------------------------

    logic [3:0] withdraw_mask;
    logic       request_seen;
    logic       request_target;
    int         request_ordinal;
    int         grant_wait;
    logic [9:0] slot_queue [$];

    initial begin
        withdraw_mask   = 4'd0;
        request_seen    = 1'b0;
        request_target  = 1'b0;
        request_ordinal = 0;
        grant_wait      = 0;
        alloc_grant     = 4'd0;
        alloc_slot      = 40'd0;
    end

    assign cfg_band_enable = config_word[3][3:0] & ~withdraw_mask;

    // Configuration switches
    logic       config_second;
    int         switch_wait;
    int         switches;
    int         close_switches;
    longint     div4_cycles;
    longint     switch_cycle;
    logic [8:0] grant_pair_queue [$];

    initial begin
        config_second  = 1'b0;
        switch_wait    = 0;
        switches       = 0;
        close_switches = 0;
        div4_cycles    = 0;
        switch_cycle   = -100;
    end

    always @(posedge clk_div4) begin
        div4_cycles <= div4_cycles + 1;
    end

    // Like a configuration copy, a switch changes both fields of every band
    // at one div4 edge.
    always @(posedge clk_div4) begin
        if (switch_max != 0 && stream_go) begin
            if (switch_wait > 0) begin
                switch_wait <= switch_wait - 1;
            end else begin
                config_second <= ~config_second;
                cfg_band_size <= config_word[config_second ? 4 : 29][7:0];
                for (int band = 0; band < 4; band++) begin
                    cfg_band_cp[7*band +: 7] <= config_word[(config_second ? 5 : 30) + band][6:0];
                end
                switch_wait  <= $urandom_range(switch_max - 1);
                switch_cycle <= div4_cycles;
                switches     <= switches + 1;
            end
        end
    end

    always @(posedge clk_div4) begin
        logic [9:0] slot;
        int         band;
        int         wait_cycles;
        alloc_grant <= 4'd0;
        wait_cycles = grant_wait;
        if (reset_div4 || alloc_request == 4'd0 || alloc_grant != 4'd0) begin
            request_seen <= 1'b0;
            wait_cycles = -1;
        end else if (!request_seen) begin
            if ($countones(alloc_request) != 1) begin
                report_error($sformatf("alloc_request %b has more than one band", alloc_request));
            end
            // Only a switch shortly ahead of a start can fall between the
            // read-ahead and the start of a chained symbol, so these are counted.
            if (switch_max != 0 && div4_cycles - switch_cycle <= 8
                && band_pair($clog2(int'(alloc_request)), 0) != band_pair($clog2(int'(alloc_request)), 1)) begin
                close_switches <= close_switches + 1;
            end
            request_seen    <= 1'b1;
            request_target  <= withdraw_target(request_ordinal);
            request_ordinal <= request_ordinal + 1;
            wait_cycles = withdraw_target(request_ordinal) ? -1 : $urandom_range(grant_delay);
        end else if (request_target) begin
            wait_cycles = -1;
        end else begin
            wait_cycles = wait_cycles - 1;
        end

        // A wait of zero grants in the cycle after the request is first seen.
        if (wait_cycles == 0) begin
            slot = 10'($urandom);
            band = $clog2(int'(alloc_request));
            if (switch_max != 0) begin
                if ({alloc_size, alloc_cp} != band_pair(band, 0) && {alloc_size, alloc_cp} != band_pair(band, 1)) begin
                    report_error($sformatf("alloc_size %0d with alloc_cp %0d for band %0d, a pair of no configuration",
                                           alloc_size, alloc_cp, band));
                end
                grant_pair_queue.push_back({alloc_size, alloc_cp});
            end else begin
                if (alloc_size != cfg_band_size[2*band +: 2]) begin
                    report_error($sformatf("alloc_size %0d for band %0d", alloc_size, band));
                end
                if (alloc_cp != 7'(config_word[5 + band] < (16 << alloc_size)
                                   ? config_word[5 + band] : (16 << alloc_size))) begin
                    report_error($sformatf("alloc_cp %0d for band %0d", alloc_cp, band));
                end
            end
            alloc_grant               <= alloc_request;
            alloc_slot                <= 40'($urandom) << (10 * band);
            alloc_slot[10*band +: 10] <= slot;
            slot_queue.push_back(slot);
            request_seen              <= 1'b0;
        end
        grant_wait <= wait_cycles;
    end

    // Disable the band of a target request until the mapper withdraws it.
    always @(negedge clk_div4) begin
        if (request_seen && request_target && alloc_request != 4'd0) begin
            withdraw_mask <= alloc_request;
        end else if (alloc_request == 4'd0) begin
            withdraw_mask <= 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Table port
    // ------------------------------------------------------------------------

    logic [15:0] table_model [0:2047];
    logic        table_ready;
    logic        table_active;
    int          table_loaded;
    int          table_checks;
    int          table_wait;
    int          table_worst;
    int          table_idle;
    logic        table_pending_read;
    int          table_accesses;

    initial begin
        table_ready    = 1'b0;
        table_active   = 1'b0;
        table_loaded   = 0;
        table_checks   = 0;
        table_wait     = 0;
        table_worst    = 0;
        table_idle     = 0;
        table_accesses = 0;
        tbl_request    = 1'b0;
        tbl_write      = 1'b0;
        tbl_index      = 11'd0;
        tbl_write_data = 16'd0;
    end

    always @(posedge clk_div4) begin
        if (tbl_request) begin
            table_wait <= table_wait + 1;
        end
        if (reset_div4) begin
            tbl_request <= 1'b0;
            table_wait  <= 0;
        end else if (tbl_done) begin
            if (!tbl_request) begin
                report_error("tbl_done without a request");
            end
            if (table_wait > 6) begin
                report_error($sformatf("table access took %0d cycles", table_wait));
            end
            if (table_wait > table_worst) begin
                table_worst <= table_wait;
            end
            if (table_pending_read && tbl_read_data != {4'd0, table_model[tbl_index][11:0]}) begin
                report_error($sformatf("table read %0d gave %h, expected %h", tbl_index, tbl_read_data,
                                       {4'd0, table_model[tbl_index][11:0]}));
            end
            tbl_request    <= 1'b0;
            table_wait     <= 0;
            table_idle     <= $urandom_range(3);
            table_accesses <= table_accesses + 1;
        end else if (!tbl_request) begin
            if (table_idle > 0) begin
                table_idle <= table_idle - 1;
            end else if (table_loaded < 2048) begin
                tbl_request        <= 1'b1;
                tbl_write          <= 1'b1;
                tbl_index          <= 11'(table_loaded);
                tbl_write_data     <= {4'($urandom), table_entry[table_loaded][11:0]};
                table_model[table_loaded] <= table_entry[table_loaded];
                table_pending_read <= 1'b0;
                table_loaded       <= table_loaded + 1;
            end else if (table_checks < 64) begin
                tbl_request        <= 1'b1;
                tbl_write          <= 1'b0;
                tbl_index          <= 11'($urandom);
                table_pending_read <= 1'b1;
                table_checks       <= table_checks + 1;
            end else if (!table_ready) begin
                table_ready <= 1'b1;
            end else if (table_active && $urandom_range(99) < table_percent) begin
                logic [10:0] index;
                index = 11'($urandom);
                tbl_request        <= 1'b1;
                tbl_write          <= 1'($urandom);
                tbl_index          <= index;
                tbl_write_data     <= table_model[index];
                table_pending_read <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output checker
    // ------------------------------------------------------------------------

    int      groups_seen;
    int      groups_expected;
    int      symbols_seen;
    logic    symbol_open;
    longint  first_group_cycle;
    longint  last_group_cycle;
    int      short_expected [4];
    int      long_expected  [4];

    // Switched configurations: expect.hex holds each symbol under the first
    // configuration, then under the second.
    int      symbol_base;
    int      expect_index;
    int      split_pairs;

    // Div4 cycles from each first group to the next
    longint  symbol_first_cycle;
    logic [1:0] symbol_size;
    int      rate_measured;
    int      rate_least;
    int      rate_most;
    int      rate_bound;

    initial begin
        groups_seen     = 0;
        groups_expected = 0;
        symbols_seen    = 0;
        symbol_open     = 1'b0;
        symbol_base     = 0;
        split_pairs     = 0;
        expect_index    = 0;
        rate_measured   = 0;
        rate_least      = 1 << 30;
        rate_most       = 0;
        rate_bound      = 0;
        for (int band = 0; band < 4; band++) begin
            short_expected[band] = 0;
            long_expected[band]  = 0;
        end
    end

    always @(posedge clk_div4) begin
        if (!reset_div4 && map_valid) begin
            int index;
            index = groups_seen;

            // Group of the configuration that the tags name
            if (switch_max != 0) begin
                index = expect_index + 1;
                if (map_first) begin
                    logic [8:0] pair;
                    logic [8:0] first_pair;
                    logic [8:0] second_pair;
                    bit         second;
                    int         first_groups;
                    int         second_groups;
                    pair          = {map_size, map_cp};
                    first_pair    = band_pair(map_band, 0);
                    second_pair   = band_pair(map_band, 1);
                    first_groups  = 16 << first_pair[8:7];
                    second_groups = 16 << second_pair[8:7];

                    // A pair of no configuration is still compared with the
                    // model at the size that it names.
                    second = (pair != first_pair) && (map_size == second_pair[8:7]);
                    if (pair != first_pair && pair != second_pair) begin
                        split_pairs <= split_pairs + 1;
                        report_error($sformatf("symbol %0d of band %0d has size code %0d and CP %0d, a pair of no configuration",
                                               symbols_seen, map_band, map_size, map_cp));
                    end
                    if (grant_pair_queue.size() != 0 && grant_pair_queue.pop_front() != pair) begin
                        report_error($sformatf("symbol %0d tags differ from its allocation", symbols_seen));
                    end
                    index = symbol_base + (second ? first_groups : 0);
                    short_expected[map_band] <= short_expected[map_band] + 32'(symbol_counts[symbols_seen][(second ? 4 : 12) +: 4]);
                    long_expected[map_band]  <= long_expected[map_band] + 32'(symbol_counts[symbols_seen][(second ? 0 : 8) +: 4]);
                    groups_expected <= groups_expected + (second ? second_groups : first_groups);
                    symbol_base     <= symbol_base + first_groups + second_groups;
                end
                expect_index <= index;
            end

            if (index >= total_groups || (map_first && symbols_seen >= total_symbols)) begin
                report_error("group beyond the expected stream");
            end else begin
                logic [159:0] actual;
                logic [159:0] reference;
                reference = expected[index];
                actual    = {19'd0, map_first, map_last, map_band, map_size, map_cp,
                             map_u0, map_l0, map_u1, map_l1};
                if (!map_first) begin
                    actual[140:128] = {1'b0, map_last, reference[138:128]};
                    reference[140]  = 1'b0;
                end
                if (actual !== reference) begin
                    report_error($sformatf("group %0d: got %h expected %h", groups_seen, actual, reference));
                end
                if (map_first) begin
                    if (symbol_open) begin
                        report_error("first group before the last group of the previous symbol");
                    end
                    if (slot_queue.size() == 0) begin
                        report_error("symbol without a grant");
                    end else begin
                        logic [9:0] slot;
                        slot = slot_queue.pop_front();
                        if (map_slot !== slot) begin
                            report_error($sformatf("map_slot %h expected %h", map_slot, slot));
                        end
                    end
                end
            end

            // Symbol time against N/4 + 2
            if (map_first && symbols_seen > 0 && rate_check != 0) begin
                int cycles;
                int bound;
                cycles = int'(div4_cycles - symbol_first_cycle);
                bound  = (16 << symbol_size) + 2;
                if (cycles > bound) begin
                    report_error($sformatf("symbol %0d of %0d points took %0d div4 cycles, at most %0d",
                                           symbols_seen - 1, 64 << symbol_size, cycles, bound));
                end
                rate_measured <= rate_measured + 1;
                rate_least    <= (cycles < rate_least) ? cycles : rate_least;
                rate_most     <= (cycles > rate_most) ? cycles : rate_most;
                rate_bound    <= bound;
            end
            if (map_first) begin
                symbol_first_cycle <= div4_cycles;
                symbol_size        <= map_size;
                symbols_seen       <= symbols_seen + 1;
            end

            if (groups_seen == 0) begin
                first_group_cycle <= core_cycles;
            end
            last_group_cycle <= core_cycles;
            groups_seen      <= groups_seen + 1;
            symbol_open      <= ~map_last;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and final checks
    // ------------------------------------------------------------------------

    initial begin
        wait (reset_core === 1'b1);
        wait (reset_core === 1'b0);
        @(posedge clk_div4);
        if ($isunknown({pl_ready, map_valid, map_first, map_last, alloc_request, tbl_done,
                        st_drops, st_short_errors, st_long_errors})) begin
            report_error("control output unknown after reset");
        end
        wait (table_ready === 1'b1);
        table_active = 1'b1;
        stream_go    = 1'b1;
        fork
            begin
                if (switch_max != 0) begin
                    wait (bytes_sent >= total_bytes && symbols_seen >= total_symbols && !symbol_open);
                end else begin
                    wait (bytes_sent >= total_bytes && groups_seen >= total_groups);
                end
            end
            begin
                while (core_cycles < timeout_cycles) begin
                    @(posedge clk_core);
                end
                report_error($sformatf("timeout: %0d of %0d bytes, %0d of %0d groups",
                                       bytes_sent, total_bytes, groups_seen, total_groups));
            end
        join_any
        table_active = 1'b0;
        repeat (400) @(posedge clk_div4);

        for (int band = 0; band < 4; band++) begin
            if (st_drops[16*band +: 16] != config_word[9 + band][15:0]) begin
                report_error($sformatf("band %0d drops %0d expected %0d", band,
                                       st_drops[16*band +: 16], config_word[9 + band]));
            end
            short_expected[band] += config_word[13 + band];
            long_expected[band]  += config_word[17 + band];
            if (st_short_errors[8*band +: 8] != 8'(short_expected[band])) begin
                report_error($sformatf("band %0d short errors %0d expected %0d", band,
                                       st_short_errors[8*band +: 8], short_expected[band]));
            end
            if (st_long_errors[8*band +: 8] != 8'(long_expected[band])) begin
                report_error($sformatf("band %0d long errors %0d expected %0d", band,
                                       st_long_errors[8*band +: 8], long_expected[band]));
            end
        end
        if (switch_max != 0) begin
            if (symbols_seen != total_symbols || groups_seen != groups_expected) begin
                report_error($sformatf("%0d symbols in %0d groups, expected %0d symbols in %0d groups",
                                       symbols_seen, groups_seen, total_symbols, groups_expected));
            end
            if (close_switches < min_close) begin
                report_error($sformatf("%0d switches came shortly before a start, at least %0d expected",
                                       close_switches, min_close));
            end
            $display("configuration switches %0d, %0d of them up to 8 div4 cycles before a start, %0d symbols with a pair of no configuration",
                     switches, close_switches, split_pairs);
        end else if (groups_seen != total_groups) begin
            report_error($sformatf("%0d groups, expected %0d", groups_seen, total_groups));
        end
        if (rate_check != 0) begin
            if (rate_measured == 0) begin
                report_error("no symbol time measured");
            end
            $display("symbol time: symbols 0 to %0d took %0d to %0d div4 cycles, at most %0d allowed",
                     rate_measured - 1, rate_least, rate_most, rate_bound);
        end
        if (max_span != 0 && last_group_cycle - first_group_cycle > max_span) begin
            report_error($sformatf("groups took %0d core cycles, at most %0d expected",
                                   last_group_cycle - first_group_cycle, max_span));
        end
        if (blocked_cycles < min_blocked) begin
            report_error($sformatf("pl_ready held data back for %0d cycles, at least %0d expected",
                                   blocked_cycles, min_blocked));
        end
        if (slot_queue.size() != 0) begin
            report_error($sformatf("%0d granted symbols never mapped", slot_queue.size()));
        end

        $display("groups %0d, core cycles from first to last group %0d, pl_ready low with data %0d cycles",
                 groups_seen, last_group_cycle - first_group_cycle, blocked_cycles);
        $display("table accesses %0d, longest %0d div4 cycles", table_accesses, table_worst);
        if (errors != 0) begin
            $fatal(1, "FAIL with %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
