// ============================================================================
// tb_back_end.sv : back end unit testbench against the model
// ============================================================================

`timescale 1ps / 1ps

module tb_back_end #(
    parameter int FILTER_TAPS = 4
);

    localparam int CORE_HALF   = 470;
    localparam int MAX_SAMPLES = 8192;
    localparam int MAX_EDGES   = 4 * MAX_SAMPLES + 512;
    localparam int MAX_FRAMES  = 1024;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0]  config_word [32];
    logic [127:0] band_vector [MAX_SAMPLES];
    logic [3:0]   playing_vector [MAX_SAMPLES];
    logic [15:0]  expect_vector [4*MAX_SAMPLES];
    logic [63:0]  threshold_vector [MAX_FRAMES];
    logic [31:0]  frame_end_vector [MAX_FRAMES];
    logic [2:0]   strobe_vector [MAX_EDGES];
    logic [4:0]   level_vector [MAX_EDGES];

    int sample_count;
    int update_count;
    int frame_count;
    int edge_total;
    int stream_start;
    int reset_release;
    int errors;
    string folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = ".";
        $readmemh({folder, "/config.hex"}, config_word);
        $readmemh({folder, "/band.hex"}, band_vector);
        $readmemh({folder, "/playing.hex"}, playing_vector);
        $readmemh({folder, "/expect.hex"}, expect_vector);
        $readmemh({folder, "/thresholds.hex"}, threshold_vector);
        $readmemh({folder, "/frame_ends.hex"}, frame_end_vector);
        $readmemh({folder, "/strobe.hex"}, strobe_vector);
        $readmemh({folder, "/level.hex"}, level_vector);
        sample_count  = int'(config_word[13]);
        update_count  = int'(config_word[14]);
        frame_count   = int'(config_word[15]);
        edge_total    = int'(config_word[16]);
        stream_start  = int'(config_word[17]);
        reset_release = int'(config_word[18]);
        errors        = 0;
    end

    // ------------------------------------------------------------------------
    // Clocks, phase and resets
    // ------------------------------------------------------------------------

    logic       clk_core = 1'b0;
    logic       clk_div4;
    logic       div4_enable = 1'b0;
    logic [1:0] core_phase = 2'd0;
    logic       reset_core = 1'b1;
    logic       reset_div4 = 1'b1;
    int         edge_count = 0;

    always #(CORE_HALF) clk_core = ~clk_core;

    ICGx2_ASAP7_75t_R u_div4_gate (
        .CLK  (clk_core),
        .ENA  (div4_enable),
        .SE   (1'b0),
        .GCLK (clk_div4)
    );

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [127:0] band_sample = '0;
    logic [3:0]   band_playing = '0;
    logic         tx_active = 1'b0;
    logic [2:0]   dac_strobe = '0;
    logic [4:0]   dac_level = '0;
    logic [7:0]   dac_sample0;
    logic [7:0]   dac_sample1;
    logic         dac_valid;
    logic [59:0]  st_threshold;
    logic [15:0]  st_frame_count;
    logic [4:0]   st_level_min;
    logic [4:0]   st_level_max;
    logic [7:0]   st_strobe_count;

    dmx_back_end #(
        .FILTER_TAPS (FILTER_TAPS)
    ) dut (
        .clk_core           (clk_core),
        .clk_div4           (clk_div4),
        .reset_core         (reset_core),
        .reset_div4         (reset_div4),
        .core_phase         (core_phase),
        .scan_en            (1'b0),
        .band_sample        (band_sample),
        .band_playing       (band_playing),
        .tx_active          (tx_active),
        .cfg_band_threshold ({config_word[3][14:0], config_word[2][14:0],
                              config_word[1][14:0], config_word[0][14:0]}),
        .cfg_band_margin    ({config_word[7][23:0], config_word[6][23:0],
                              config_word[5][23:0], config_word[4][23:0]}),
        .cfg_frame_length   (config_word[8][15:0]),
        .cfg_final_clip     (config_word[9][12:0]),
        .cfg_threshold_step (config_word[10][7:0]),
        .cfg_threshold_min  (config_word[11][14:0]),
        .cfg_loop_enable    (config_word[12][0]),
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

    // ------------------------------------------------------------------------
    // Stimulus, one process on the core edge
    // ------------------------------------------------------------------------

    // Values set at edge n hold during core cycle n; core_phase is n mod 4 and
    // div4 edges fall on edges with n mod 4 = 0.
    always @(posedge clk_core) begin
        int sample;
        core_phase  <= 2'(edge_count);
        div4_enable <= edge_count % 4 == 3;
        if (edge_count == reset_release) begin
            reset_core <= 1'b0;
            reset_div4 <= 1'b0;
        end
        dac_strobe <= edge_count < edge_total ? strobe_vector[edge_count] : 3'd0;
        dac_level  <= edge_count < edge_total ? level_vector[edge_count] : 5'd0;
        if (edge_count % 4 == 0) begin
            sample = (edge_count - stream_start) / 4;
            if (edge_count >= stream_start && sample < sample_count) begin
                band_sample  <= band_vector[sample];
                band_playing <= playing_vector[sample];
                tx_active    <= 1'b1;
            end else begin
                band_sample  <= '0;
                band_playing <= '0;
                tx_active    <= 1'b0;
            end
        end
        edge_count <= edge_count + 1;
    end

    // ------------------------------------------------------------------------
    // Converter samples
    // ------------------------------------------------------------------------

    localparam int FIRST_PAIR_LATENCY = 30;

    int pair_index = 0;

    always @(negedge clk_core) begin
        if (dac_valid) begin
            if (pair_index == 0 && edge_count - 1 != stream_start + FIRST_PAIR_LATENCY) begin
                $display("ERROR first converter pair after edge %0d, expected %0d",
                         edge_count - 1, stream_start + FIRST_PAIR_LATENCY);
                errors++;
            end
            if (pair_index >= 4 * sample_count) begin
                $display("ERROR converter pair %0d beyond the stream", pair_index);
                errors++;
            end else if ({dac_sample0, dac_sample1} !== expect_vector[pair_index]) begin
                if (errors < 20)
                    $display("ERROR pair %0d (block %0d): %h %h, expected %h %h", pair_index,
                             pair_index / 4, dac_sample0, dac_sample1,
                             expect_vector[pair_index][15:8], expect_vector[pair_index][7:0]);
                errors++;
            end
            pair_index++;
        end else if (reset_core == 1'b0 && (dac_sample0 != 8'd0 || dac_sample1 != 8'd0)) begin
            $display("ERROR converter samples not zero outside the stream");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Frame ends and thresholds
    // ------------------------------------------------------------------------

    localparam int THRESHOLD_DELAY = 12;

    int          frames_seen = 0;
    logic [15:0] last_frame_count = '0;

    always @(negedge clk_core) begin
        if (st_frame_count != last_frame_count) begin
            if (st_frame_count != last_frame_count + 16'd1) begin
                $display("ERROR frame count jumped from %0d to %0d", last_frame_count, st_frame_count);
                errors++;
            end else if (frames_seen < frame_count) begin
                int expected_edge;
                expected_edge = stream_start + 4 * (int'(frame_end_vector[frames_seen]) + THRESHOLD_DELAY);
                if (edge_count - 1 != expected_edge) begin
                    $display("ERROR frame %0d update after edge %0d, expected %0d",
                             frames_seen, edge_count - 1, expected_edge);
                    errors++;
                end
            end
            if (frames_seen < update_count) begin
                for (int band = 0; band < 4; band++) begin
                    if (st_threshold[15*band +: 15] !== threshold_vector[frames_seen][16*band +: 15]) begin
                        $display("ERROR frame %0d band %0d threshold %0d, expected %0d", frames_seen,
                                 band, st_threshold[15*band +: 15],
                                 threshold_vector[frames_seen][16*band +: 15]);
                        errors++;
                    end
                end
            end
            frames_seen++;
            last_frame_count = st_frame_count;
        end
    end

    // ------------------------------------------------------------------------
    // Watermarks and strobe count
    // ------------------------------------------------------------------------

    // A snapshot taken at div4 edge E covers the pins driven up to edge E - 3.
    always @(negedge clk_core) begin
        int last;
        int first;
        logic [4:0] minimum;
        logic [4:0] maximum;
        int count;
        last = edge_count - 1;
        if (last % 4 == 0 && last >= reset_release + 4) begin
            first   = reset_release - 1;
            minimum = 5'd31;
            maximum = 5'd0;
            count   = 0;
            for (int edge_index = reset_release; edge_index <= last - 3; edge_index++) begin
                if (strobe_vector[edge_index][1])
                    first = edge_index;
                if (strobe_vector[edge_index][0] && count < 255)
                    count++;
            end
            for (int edge_index = first; edge_index <= last - 3; edge_index++) begin
                if (level_vector[edge_index] < minimum)
                    minimum = level_vector[edge_index];
                if (level_vector[edge_index] > maximum)
                    maximum = level_vector[edge_index];
            end
            if (st_level_min !== minimum || st_level_max !== maximum || st_strobe_count !== 8'(count)) begin
                if (errors < 40)
                    $display("ERROR after edge %0d: level %0d..%0d strobes %0d, expected %0d..%0d %0d",
                             last, st_level_min, st_level_max, st_strobe_count, minimum, maximum, count);
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Known outputs after reset
    // ------------------------------------------------------------------------

    always @(negedge clk_core) begin
        if (edge_count > reset_release + 4 &&
            $isunknown({dac_valid, dac_sample0, dac_sample1, st_threshold, st_frame_count,
                        st_level_min, st_level_max, st_strobe_count})) begin
            if (errors < 40)
                $display("ERROR unknown output after edge %0d", edge_count - 1);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Band clip clock gates
    // ------------------------------------------------------------------------

    // A band that never plays must keep its gate closed once its output
    // register has been cleared.
    int  gated_pulses [4];
    logic [3:0] ever_playing = '0;

    for (genvar band = 0; band < 4; band++) begin : g_gate_watch
        initial gated_pulses[band] = 0;
        always @(posedge dut.g_clip[band].u_clip.gated_clk) begin
            if (edge_count > reset_release)
                gated_pulses[band]++;
        end
    end

    always @(posedge clk_div4) begin
        ever_playing <= ever_playing | band_playing;
    end

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    initial begin
        wait (edge_count > 0);
        wait (edge_count >= edge_total);
        if (pair_index != 4 * sample_count) begin
            $display("ERROR %0d converter pairs, expected %0d", pair_index, 4 * sample_count);
            errors++;
        end
        if (int'(st_frame_count) != frame_count) begin
            $display("ERROR %0d frames, expected %0d", st_frame_count, frame_count);
            errors++;
        end
        for (int band = 0; band < 4; band++) begin
            if (!ever_playing[band] && gated_pulses[band] > 1) begin
                $display("ERROR band %0d clip clock ran %0d times while not playing", band,
                         gated_pulses[band]);
                errors++;
            end
        end
        $display("RESULT gated clip clock pulses %0d %0d %0d %0d", gated_pulses[0], gated_pulses[1],
                 gated_pulses[2], gated_pulses[3]);
        $display("RESULT pairs %0d frames %0d threshold updates checked %0d strobes %0d errors %0d",
                 pair_index, st_frame_count, update_count, st_strobe_count, errors);
        if (errors != 0)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule
