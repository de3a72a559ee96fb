// ============================================================================
// tb_buffer.sv : symbol buffer bank testbench with mapper and IFFT
// ============================================================================

`timescale 1ns / 1ps

module tb_buffer;

    localparam int IFFT_LATENCY = 273;
    localparam int MAX_SYMBOLS  = 1024;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_div2 = 1'b0;
    logic clk_div4 = 1'b0;
    logic div2_first = 1'b0;
    logic reset_div2 = 1'b1;
    logic reset_div4 = 1'b1;

    // Both clocks are driven from one process, so coinciding edges fall in
    // the same time step and neither domain sees the other's new values.
    initial begin
        forever begin
            #1;
            clk_div2 = 1'b1;
            clk_div4 = 1'b1;
            #1;
            clk_div2 = 1'b0;
            #1;
            clk_div2 = 1'b1;
            clk_div4 = 1'b0;
            #1;
            clk_div2 = 1'b0;
        end
    end

    always @(posedge clk_div2)
        div2_first <= ~div2_first;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [3:0]   cfg_band_enable = 4'd0;
    logic         ifft_valid = 1'b0;
    logic         ifft_first = 1'b0;
    logic         ifft_last = 1'b0;
    logic [1:0]   ifft_band = 2'd0;
    logic [1:0]   ifft_size = 2'd0;
    logic [9:0]   ifft_slot = 10'd0;
    logic [31:0]  ifft_u = 32'd0;
    logic [31:0]  ifft_l = 32'd0;
    logic [3:0]   alloc_request = 4'd0;
    logic [1:0]   alloc_size = 2'd0;
    logic [6:0]   alloc_cp = 7'd0;
    logic [3:0]   alloc_grant;
    logic [39:0]  alloc_slot;
    logic [127:0] band_sample;
    logic [3:0]   band_playing;
    logic         tx_active;
    logic [63:0]  st_underruns;

    dmx_buffer_bank dut (
        .clk_div2        (clk_div2),
        .clk_div4        (clk_div4),
        .reset_div2      (reset_div2),
        .reset_div4      (reset_div4),
        .div2_first      (div2_first),
        .scan_en         (1'b0),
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

    // ------------------------------------------------------------------------
    // Test samples
    // ------------------------------------------------------------------------

    // Same hash as the checker's. The I part is odd, so a played sample is
    // never zero and gaps are visible in the stream.
    function automatic logic [31:0] sample_value(input int unsigned index, input int unsigned t);
        logic [31:0] h;
        h = index * 32'd2654435761 + t * 32'd40503 + 32'd12345;
        h = h ^ (h >> 15);
        h = h * 32'd2246822519;
        h = h ^ (h >> 13);
        return {h[31:17], 1'b1, h[15:0]};
    endfunction

    function automatic int bit_reverse(input int value, input int bits);
        int result;
        result = 0;
        for (int i = 0; i < bits; i++)
            result = result | (((value >> i) & 1) << (bits - 1 - i));
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    int          source_band  [MAX_SYMBOLS];
    int          source_size  [MAX_SYMBOLS];
    int          source_cp    [MAX_SYMBOLS];
    int          source_total;
    int          run_cycles;
    int          enable_cycle [8];
    logic [3:0]  enable_mask  [8];
    int          enable_total;
    int          trigger_band;
    int          trigger_symbol;
    string       scenario;
    string       log_name;
    int          log_file;
    int unsigned seed;
    int          source_spacing;
    int          spacing_until;
    int          size;
    int          cp;

    function automatic int random_below(input int limit);
        seed = seed * 32'd1103515245 + 32'd12345;
        return int'((seed >> 8) % limit);
    endfunction

    task automatic add_symbol(input int band, input int size, input int cp);
        source_band[source_total] = band;
        source_size[source_total] = size;
        source_cp[source_total]   = cp;
        source_total++;
    endtask

    task automatic add_enable(input int cycle, input logic [3:0] mask);
        enable_cycle[enable_total] = cycle;
        enable_mask[enable_total]  = mask;
        enable_total++;
    endtask

    initial begin
        source_total   = 0;
        enable_total   = 0;
        trigger_band   = -1;
        trigger_symbol = -1;
        seed           = 32'd7;
        source_spacing = 0;
        spacing_until  = MAX_SYMBOLS;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "continuous512";
        if (!$value$plusargs("log=%s", log_name))
            log_name = "buffer.log";

        case (scenario)
            "continuous512": begin
                for (int i = 0; i < 80; i++)
                    add_symbol(i % 4, 3, 40);
                add_enable(10, 4'hf);
                run_cycles = 14000;
            end
            "mixed": begin
                for (int i = 0; i < 80; i++) begin
                    size = random_below(4);
                    cp   = random_below(128);
                    add_symbol(0, size, cp);
                end
                add_enable(10, 4'h1);
                run_cycles = 30000;
            end
            "continuous64": begin
                for (int i = 0; i < 800; i++)
                    add_symbol(i % 4, 0, 16);
                add_enable(10, 4'hf);
                run_cycles = 17000;
            end
            "stop": begin
                for (int i = 0; i < 24; i++)
                    add_symbol(i % 2, 1, 20);
                add_enable(10, 4'h3);
                run_cycles = 70000;
            end
            "disable": begin
                for (int i = 0; i < 160; i++)
                    add_symbol(i % 4, 2, 30);
                add_enable(10, 4'hf);
                add_enable(3100, 4'hd);
                add_enable(5000, 4'hf);
                run_cycles = 16000;
            end
            "reenable": begin
                for (int i = 0; i < 20; i++)
                    add_symbol(2, 3, 40);
                add_enable(10, 4'h4);
                trigger_band   = 2;
                trigger_symbol = 8;
                run_cycles     = 16000;
            end
            "reenable_idle": begin
                for (int i = 0; i < 20; i++)
                    add_symbol(2, 3, 40);
                add_enable(10, 4'h4);
                source_spacing = 800;
                spacing_until  = 8;
                trigger_band   = 2;
                trigger_symbol = 8;
                run_cycles     = 16000;
            end
            default: begin
                $error("unknown scenario %s", scenario);
                $finish;
            end
        endcase

        log_file = $fopen(log_name, "w");
        $fdisplay(log_file, "S %s", scenario);
    end

    // ------------------------------------------------------------------------
    // Mapper stand-in (div4)
    // ------------------------------------------------------------------------

    typedef struct {
        int start;
        int band;
        int size;
        int slot;
        int index;
    } ifft_job_t;

    ifft_job_t ifft_queue [$];

    int   cycle = 0;
    int   next_source = 0;
    int   next_enable = 0;
    bit   requesting = 1'b0;
    int   request_index;
    bit   grant_held = 1'b0;
    int   held_index;
    int   held_slot;
    int   map_remaining = 0;
    int   trigger_cycle = -1;
    int   band;
    int   conflicts = 0;
    int   drop_wait = 0;

    function automatic int offer_time(input int index);
        return (index < spacing_until ? index : spacing_until) * source_spacing;
    endfunction
    logic [63:0] underrun_history [2];

    always @(posedge clk_div4) begin
        if (cycle == 8) begin
            reset_div2 <= 1'b0;
            reset_div4 <= 1'b0;
        end

        // configuration
        if (next_enable < enable_total && cycle == enable_cycle[next_enable]) begin
            cfg_band_enable <= enable_mask[next_enable];
            $fdisplay(log_file, "E %0d %0d", cycle, enable_mask[next_enable]);
            next_enable++;
        end
        if (trigger_cycle >= 0 && cycle == trigger_cycle + 10) begin
            cfg_band_enable[trigger_band] <= 1'b0;
            $fdisplay(log_file, "E %0d %0d", cycle, cfg_band_enable & ~(4'd1 << trigger_band));
        end
        if (trigger_cycle >= 0 && cycle == trigger_cycle + 200) begin
            cfg_band_enable[trigger_band] <= 1'b1;
            $fdisplay(log_file, "E %0d %0d", cycle, cfg_band_enable | (4'd1 << trigger_band));
        end

        // allocation
        if (requesting && alloc_grant[source_band[request_index]]) begin
            band = source_band[request_index];
            alloc_request <= 4'd0;
            requesting = 1'b0;
            grant_held = 1'b1;
            held_index = request_index;
            held_slot  = int'(alloc_slot[10 * band +: 10]);
            $fdisplay(log_file, "G %0d %0d %0d %0d %0d %0d", cycle - 1, band, request_index,
                      source_size[request_index], source_cp[request_index], held_slot);
        end else if (!requesting && !grant_held && map_remaining <= 1 && next_source < source_total
                     && drop_wait == 0 && cycle >= 16 + offer_time(next_source)) begin
            band = source_band[next_source];
            if (!cfg_band_enable[band]) begin
                $fdisplay(log_file, "D %0d %0d %0d", cycle, band, next_source);
                drop_wait = 16 << source_size[next_source];
            end else begin
                alloc_request[band] <= 1'b1;
                alloc_size          <= 2'(source_size[next_source]);
                alloc_cp            <= 7'(source_cp[next_source]);
                requesting    = 1'b1;
                request_index = next_source;
            end
            next_source++;
        end

        if (drop_wait > 0)
            drop_wait--;

        // symbol into the IFFT
        if (map_remaining > 0)
            map_remaining--;
        if (map_remaining == 0 && grant_held) begin
            ifft_queue.push_back('{start: 2 * cycle + IFFT_LATENCY, band: source_band[held_index],
                                   size: source_size[held_index], slot: held_slot, index: held_index});
            map_remaining = 16 << source_size[held_index];
            grant_held    = 1'b0;
            if (source_band[held_index] == trigger_band && held_index == trigger_symbol) begin
                trigger_cycle = cycle;
                $fdisplay(log_file, "T %0d %0d", cycle, held_index);
            end
        end

        // played stream
        if (!reset_div4)
            $fdisplay(log_file, "P %0d %0d %0d %08x %08x %08x %08x", cycle - 1, band_playing, tx_active,
                      band_sample[31:0], band_sample[63:32], band_sample[95:64], band_sample[127:96]);

        // The count leads band_sample by two cycles, so the value of two
        // cycles back matches the last logged sample.
        if (cycle == run_cycles) begin
            $fdisplay(log_file, "U %0d %0d %0d %0d", underrun_history[1][15:0], underrun_history[1][31:16],
                      underrun_history[1][47:32], underrun_history[1][63:48]);
            $fdisplay(log_file, "C %0d", conflicts);
            $fclose(log_file);
            $finish;
        end
        underrun_history[1] = underrun_history[0];
        underrun_history[0] = st_underruns;
        cycle++;
    end

    // ------------------------------------------------------------------------
    // IFFT stand-in (div2)
    // ------------------------------------------------------------------------

    int        div2_cycle = 0;
    bit        output_active = 1'b0;
    ifft_job_t job;
    int        word;
    int        points;
    int        t;

    always @(posedge clk_div2) begin
        ifft_valid <= 1'b0;
        ifft_first <= 1'b0;
        ifft_last  <= 1'b0;
        if (!output_active && ifft_queue.size() > 0 && ifft_queue[0].start <= div2_cycle) begin
            job           = ifft_queue.pop_front();
            output_active = 1'b1;
            word          = 0;
        end
        if (output_active) begin
            points = 64 << job.size;
            t      = bit_reverse(word, job.size + 5);
            ifft_valid <= 1'b1;
            ifft_first <= (word == 0);
            ifft_last  <= (word == points / 2 - 1);
            ifft_band  <= 2'(job.band);
            ifft_size  <= 2'(job.size);
            ifft_slot  <= 10'(job.slot);
            ifft_u     <= sample_value(job.index, t);
            ifft_l     <= sample_value(job.index, t + points / 2);
            if (word == points / 2 - 1)
                $fdisplay(log_file, "W %0d %0d %0d", div2_cycle / 2 + 1, job.band, job.index);
            word++;
            if (word == points / 2)
                output_active = 1'b0;
        end
        div2_cycle++;
    end

    // ------------------------------------------------------------------------
    // Single-port check
    // ------------------------------------------------------------------------

    always @(posedge clk_div2) begin
        if ((dut.g_band[0].u_buffer.write_select & dut.g_band[0].u_buffer.read_select) != 4'd0
         || (dut.g_band[1].u_buffer.write_select & dut.g_band[1].u_buffer.read_select) != 4'd0
         || (dut.g_band[2].u_buffer.write_select & dut.g_band[2].u_buffer.read_select) != 4'd0
         || (dut.g_band[3].u_buffer.write_select & dut.g_band[3].u_buffer.read_select) != 4'd0) begin
            conflicts++;
            $error("read and write of one macro at div2 cycle %0d", div2_cycle);
        end
    end

endmodule
