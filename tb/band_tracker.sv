// ============================================================================
// band_tracker.sv : places band symbols and underrun zeros in the converter stream
// ============================================================================

module band_tracker #(
    parameter int DEPTH   = 32768,
    parameter int BLOCKS  = 16384,
    parameter int SYMBOLS = 4096
) (
    input  logic        clk,
    input  logic        dac_valid,
    input  logic [7:0]  dac_sample0,
    input  logic [7:0]  dac_sample1,
    input  logic [63:0] symbols_sent
);

    // A band starts or resumes only at a symbol boundary, and a start moves
    // the next few blocks by far more than one converter step, so blocks
    // after a decision tell the placements apart.
    localparam int LOOKAHEAD      = 3;
    localparam int LONG_LOOKAHEAD = 8;
    localparam int DRAIN_ZEROS    = 4;

    // Symbols that fill a waiting band's ring at 64, 128, 256 and 512 points
    // (specification, section 4.4.7)
    localparam int RING_SYMBOLS [4] = '{11, 10, 7, 4};

    // A symbol is written N/4 + 141 div4 cycles after its grant, two more
    // from idle (specification, section 4.4.3). The margin covers IFFT holds,
    // which the ports do not show.
    localparam int WRITE_CYCLES = 143;
    localparam int HOLD_MARGIN  = 64;

    // Filter bank constants of the specification, section 4.5
    localparam longint C4 = 2896;
    localparam longint C8 = 3784;
    localparam longint S8 = 1567;

    localparam longint TAPS [8][3] = '{
        '{-10, 309, 216}, '{-16, 398, 130}, '{-18, 468, 61}, '{-10, 506, 15},
        '{15, 506, -10},  '{61, 468, -18},  '{130, 398, -16}, '{216, 309, -10}
    };

    // ========================================================================
    // Expected band samples
    // ========================================================================

    // Word: [32] first sample of a symbol, [31:16] I, [15:0] Q
    logic [32:0] samples [0:DEPTH-1];

    int band_offset  [4];
    int band_length  [4];
    int band_symbols [4];
    int band_points  [4];
    int ring_symbols [4];

    // Bands enabled by the case, silent ones included, and the band of each
    // symbol in the order sent
    int         enabled    = 0;
    int         sent_count = 0;
    logic [1:0] sent_band [0:SYMBOLS-1];
    int threshold    [4];
    int final_clip   = 8191;

    // Size code of a band from its first symbol, N + CP samples with CP at
    // most N/4
    function automatic int size_of(input int offset, input int length);
        int first_length;
        first_length = length;
        for (int i = 1; i < length; i++)
            if (samples[offset + i][32]) begin
                first_length = i;
                break;
            end
        for (int size = 3; size > 0; size--)
            if (first_length >= (64 << size))
                return size;
        return 0;
    endfunction

    task automatic load(input string path, input int lengths [4], input int symbols [4],
                        input int thresholds [4], input int clip_level, input int band_enable);
        int offset;
        int size;
        for (int i = 0; i < DEPTH; i++)
            samples[i] = '0;
        $readmemh(path, samples);
        offset = 0;
        for (int b = 0; b < 4; b++) begin
            size            = size_of(offset, lengths[b]);
            band_offset[b]  = offset;
            band_length[b]  = lengths[b];
            band_symbols[b] = symbols[b];
            band_points[b]  = 64 << size;
            threshold[b]    = thresholds[b];
            ring_symbols[b] = RING_SYMBOLS[size];
            offset += lengths[b];
        end
        enabled    = band_enable;
        sent_count = 0;
        final_clip = clip_level;
        if (offset > DEPTH)
            fail_with($sformatf("%0d band samples exceed the tracker's %0d", offset, DEPTH));
    endtask

    // ========================================================================
    // Converter stream
    // ========================================================================

    logic [15:0] observed [0:4*BLOCKS-1];

    // Symbols sent of each band when a block's first pair left the ports
    logic [63:0] sent_at [0:BLOCKS-1];

    bit     armed    = 1'b0;
    bit     started  = 1'b0;
    bit     ended    = 1'b0;
    int     pairs    = 0;
    longint edges    = 0;
    longint start_edge = 0;

    always @(posedge clk)
        edges++;

    always @(negedge clk) begin
        if (armed && !started && dac_valid) begin
            started    = 1'b1;
            start_edge = edges;
        end
        if (started && !ended) begin
            if (!dac_valid) begin
                ended = 1'b1;
            end else if (pairs < 4 * BLOCKS) begin
                if (pairs % 4 == 0)
                    sent_at[pairs / 4] = symbols_sent;
                observed[pairs] = {dac_sample0, dac_sample1};
                pairs++;
            end else begin
                fail_with($sformatf("stream longer than %0d blocks", BLOCKS));
                ended = 1'b1;
            end
        end
    end

    // ========================================================================
    // Placement state
    // ========================================================================

    // Level 0 is the state before the next undecided block, and level k the
    // state after k more blocks of the search.
    int     position [0:LONG_LOOKAHEAD][4];
    longint previous [0:LONG_LOOKAHEAD][8];
    longint earlier  [0:LONG_LOOKAHEAD][8];

    // A variable bound keeps the simulator from unrolling the searches.
    int     masks           = 16;
    int     block           = 0;
    bit     failed          = 1'b0;
    string  failure         = "";
    bit     band_started    [4];
    int     band_start      [4];
    int     band_start_sent [4];
    int     zeros           [4];
    int     zeros_inside    [4];
    int     symbols_played  [4];

    function automatic void fail_with(input string what);
        if (!failed) begin
            failed  = 1'b1;
            failure = what;
        end
    endfunction

    task automatic arm();
        armed   = 1'b1;
        started = 1'b0;
        ended   = 1'b0;
        pairs   = 0;
        block   = 0;
        failed  = 1'b0;
        failure = "";
        for (int b = 0; b < 4; b++) begin
            position[0][b]     = 0;
            band_started[b]    = 1'b0;
            band_start[b]      = -1;
            band_start_sent[b] = 0;
            zeros[b]           = 0;
            zeros_inside[b]    = 0;
            symbols_played[b]  = 0;
        end
        for (int r = 0; r < 8; r++) begin
            previous[0][r]   = 0;
            earlier[0][r] = 0;
        end
    endtask

    task automatic disarm();
        armed = 1'b0;
    endtask

    function automatic int blocks_seen();
        return pairs / 4;
    endfunction

    function automatic bit complete();
        for (int b = 0; b < 4; b++)
            if (position[0][b] < band_length[b])
                return 1'b0;
        return 1'b1;
    endfunction

    // Bands at a symbol boundary with a symbol left, which may start now
    function automatic int optional_bands(input int level);
        int mask;
        mask = 0;
        for (int b = 0; b < 4; b++)
            if (position[level][b] < band_length[b] && samples[band_offset[b] + position[level][b]][32])
                mask |= 1 << b;
        return mask;
    endfunction

    // ========================================================================
    // One block through the clips, the filter bank and the final clip
    // ========================================================================

    function automatic longint rotate(input longint constant, input longint value);
        return (constant * value) >>> 12;
    endfunction

    function automatic longint clip_to(input longint value, input longint limit);
        if (value > limit)
            return limit;
        if (value < -limit)
            return -limit;
        return value;
    endfunction

    // Block (block + level) with the bands of starts beginning a symbol,
    // against the stream. Leaves the state after it at level + 1.
    function automatic bit try_block(input int level, input int starts);
        longint i [4];
        longint q [4];
        longint v [8];
        longint a [4];
        longint m [4];
        longint sum;
        longint y;
        int     index;
        bit     odd;
        logic [7:0] sample;
        logic [15:0] pair;

        for (int b = 0; b < 4; b++) begin
            position[level + 1][b] = position[level][b];
            i[b] = 0;
            q[b] = 0;
            if (position[level][b] < band_length[b]) begin
                index = band_offset[b] + position[level][b];
                if (!samples[index][32] || ((starts >> b) & 1) != 0) begin
                    i[b] = clip_to(longint'($signed(samples[index][31:16])), threshold[b]);
                    q[b] = clip_to(longint'($signed(samples[index][15:0])), threshold[b]);
                    position[level + 1][b] = position[level][b] + 1;
                end
            end
        end

        // Branch inputs
        v[0] = i[0] + i[1] + i[2] + i[3];
        v[4] = -q[0] + q[1] - q[2] + q[3];
        v[2] = rotate(C4, i[0] - q[0] - i[1] - q[1] - i[2] + q[2] + i[3] + q[3]);
        v[6] = rotate(C4, -(i[0] + q[0] - i[1] + q[1] - i[2] - q[2] + i[3] - q[3]));
        a[0] = i[0];
        m[0] = q[0];
        a[1] = rotate(C4, i[1] - q[1]);
        m[1] = rotate(C4, i[1] + q[1]);
        a[2] = -q[2];
        m[2] = i[2];
        a[3] = rotate(C4, -(i[3] + q[3]));
        m[3] = rotate(C4, i[3] - q[3]);
        v[1] = (C8 * (a[0] + a[1] + a[2] + a[3]) - S8 * (m[0] + m[1] + m[2] + m[3])) >>> 12;
        v[3] = (S8 * (a[0] - m[1] - a[2] + m[3]) - C8 * (m[0] + a[1] - m[2] - a[3])) >>> 12;
        v[5] = (-S8 * (a[0] - a[1] + a[2] - a[3]) - C8 * (m[0] - m[1] + m[2] - m[3])) >>> 12;
        v[7] = (-C8 * (a[0] + m[1] - a[2] - m[3]) - S8 * (m[0] - a[1] - m[2] + a[3])) >>> 12;

        // Branch filters, ones' complement on odd blocks, final clip
        odd = ((block + level) % 2) == 1;
        try_block = 1'b1;
        for (int r = 0; r < 8; r++) begin
            sum = TAPS[r][0] * v[r] + TAPS[r][1] * previous[level][r] + TAPS[r][2] * earlier[level][r];
            sum = longint'($signed(sum[31:0]));
            if (odd)
                sum = -sum - 1;
            y = sum >>> 11;
            if (y > 8191)
                y = 8191;
            if (y < -8192)
                y = -8192;
            y = clip_to(y, final_clip);
            sample = 8'(y >>> 6);
            pair   = observed[4 * (block + level) + r / 2];
            if (sample != ((r % 2 == 0) ? pair[15:8] : pair[7:0]))
                try_block = 1'b0;
            previous[level + 1][r]   = v[r];
            earlier[level + 1][r] = previous[level][r];
        end
    endfunction

    // ========================================================================
    // Search
    // ========================================================================

    // Whether block (block) with these starts fits the stream for depth
    // blocks, or up to the last block seen.
    function automatic bit fits(input int starts, input int depth, input int available);
        int level;
        int next [0:LONG_LOOKAHEAD];
        int limit;
        bit advanced;
        level   = 0;
        next[0] = starts;
        while (level >= 0) begin
            if (level >= depth || block + level >= available)
                return 1'b1;
            advanced = 1'b0;
            limit    = (level == 0) ? starts + 1 : masks;
            for (int mask = next[level]; mask < limit; mask++) begin
                if ((mask & ~optional_bands(level)) != 0)
                    continue;
                if (try_block(level, mask)) begin
                    next[level] = mask + 1;
                    level++;
                    next[level] = 0;
                    advanced = 1'b1;
                    break;
                end
            end
            if (!advanced)
                level--;
        end
        return 1'b0;
    endfunction

    // The state after the block for the one placement that explains it
    int     chosen_position [4];
    longint chosen_previous [8];
    longint chosen_earlier  [8];

    // Starts that explain block (block), or -1 for none and -2 for several
    function automatic int decide(input int depth, input int available);
        int found;
        int choice;
        found  = 0;
        choice = -1;
        for (int mask = 0; mask < masks; mask++) begin
            if ((mask & ~optional_bands(0)) != 0)
                continue;
            if (fits(mask, depth, available)) begin
                found++;
                choice = mask;
                chosen_position = position[1];
                chosen_previous = previous[1];
                chosen_earlier  = earlier[1];
            end
        end
        return (found > 1) ? -2 : choice;
    endfunction

    function automatic string where_bands();
        string text;
        text = "";
        for (int b = 0; b < 4; b++)
            if (band_length[b] > 0)
                text = {text, $sformatf(" band %0d at sample %0d of %0d (%0d symbols played)", b,
                                        position[0][b], band_length[b], symbols_played[b])};
        return text;
    endfunction

    // Every block that has enough of the stream behind it is decided, and
    // every block once the stream has ended.
    always @(posedge clk) begin
        int available;
        int choice;
        available = blocks_seen();
        while (armed && !failed && block < available && (ended || block + LONG_LOOKAHEAD < available)) begin
            choice = -2;
            for (int depth = LOOKAHEAD; depth <= LONG_LOOKAHEAD && choice == -2; depth += LONG_LOOKAHEAD - LOOKAHEAD)
                choice = decide(depth, available);
            if (choice == -1) begin
                fail_with($sformatf("no placement of the bands' symbols explains block %0d (pairs %0d to %0d):%s",
                                    block, 4 * block, 4 * block + 3, where_bands()));
            end else if (choice == -2) begin
                fail_with($sformatf("block %0d fits more than one placement:%s", block, where_bands()));
            end else begin
                commit();
            end
        end
    end

    task automatic commit();
        check_start();
        for (int b = 0; b < 4; b++) begin
            if (chosen_position[b] != position[0][b]) begin
                if (samples[band_offset[b] + position[0][b]][32])
                    symbols_played[b]++;
                if (!band_started[b]) begin
                    band_started[b]    = 1'b1;
                    band_start[b]      = block;
                    band_start_sent[b] = int'(sent_at[block][16*b +: 16]);
                end
            end else if (band_started[b]) begin
                zeros[b]++;
                if (position[0][b] < band_length[b])
                    zeros_inside[b]++;
            end
        end
        position[0] = chosen_position;
        previous[0] = chosen_previous;
        earlier[0]  = chosen_earlier;
        block++;
    endtask

    // Start rule
    // Bands that start while other enabled bands still wait must each have a
    // full ring. The counts are taken when the block reaches the ports, at
    // least 30 core cycles after the start, so they can only be higher than
    // at the start. An enabled band that is never sent a symbol waits for
    // ever.
    function automatic void check_start();
        int waiting;
        int starting;
        int sent;
        waiting  = 0;
        starting = 0;
        for (int b = 0; b < 4; b++) begin
            if (((enabled >> b) & 1) != 0 && !band_started[b])
                waiting |= 1 << b;
            if (!band_started[b] && chosen_position[b] != position[0][b])
                starting |= 1 << b;
        end
        if (starting == 0 || starting == waiting)
            return;
        for (int b = 0; b < 4; b++) begin
            sent = int'(sent_at[block][16*b +: 16]);
            if (((starting >> b) & 1) != 0 && sent < ring_symbols[b])
                fail_with($sformatf("band %0d starts alone at block %0d with %0d symbols sent, fewer than the %0d that fill its ring, while bands %04b wait",
                                    b, block, sent, ring_symbols[b], 4'(waiting & ~starting)));
        end
        check_together(starting, waiting & ~starting);
    endfunction

    // Common start
    // Bands left waiting by a full-ring start must include one without a
    // ready slot, or they would all have started with it. The mapper grants
    // in the order sent and keeps a symbol of N points for N/4 div4 cycles at
    // least, so a band whose first symbol was sent far enough ahead of the
    // symbol that filled the starting ring has been written by the start.
    function automatic void check_together(input int starting, input int left);
        int filled;
        int count [4];
        int first [4];
        int cycles;
        bit all_ready;
        filled = SYMBOLS;
        for (int b = 0; b < 4; b++) begin
            count[b] = 0;
            first[b] = -1;
        end
        for (int i = 0; i < sent_count; i++) begin
            count[sent_band[i]]++;
            if (first[sent_band[i]] < 0)
                first[sent_band[i]] = i;
            if (((starting >> sent_band[i]) & 1) != 0 && count[sent_band[i]] == ring_symbols[sent_band[i]]
                && i < filled)
                filled = i;
        end
        if (filled == SYMBOLS)
            return;
        all_ready = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (((left >> b) & 1) == 0)
                continue;
            if (first[b] < 0 || first[b] >= filled) begin
                all_ready = 1'b0;
                continue;
            end
            cycles = 0;
            for (int i = first[b]; i < filled; i++)
                cycles += band_points[sent_band[i]] / 4;
            if (cycles < band_points[b] / 4 + WRITE_CYCLES + HOLD_MARGIN)
                all_ready = 1'b0;
        end
        if (all_ready)
            fail_with($sformatf("bands %04b wait at block %0d, where bands %04b start on a full ring, though each was sent its first symbol early enough to have a ready slot",
                                4'(left), block, 4'(starting)));
    endfunction

    // Zeros that the band sent in underrun, the four that end a stop aside
    function automatic int underrun_zeros(input int band);
        return band_started[band] ? zeros[band] - DRAIN_ZEROS : 0;
    endfunction

endmodule
