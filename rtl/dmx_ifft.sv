// ============================================================================
// dmx_ifft.sv : nine-stage two-path IFFT for all four bands
// ============================================================================

module dmx_ifft (
    input  logic        clk_div2,
    input  logic        reset_div2,
    input  logic        div2_first,
    input  logic        scan_en,
    input  logic        map_valid,
    input  logic        map_first,
    input  logic        map_last,
    input  logic [1:0]  map_band,
    input  logic [1:0]  map_size,
    input  logic [6:0]  map_cp,
    input  logic [9:0]  map_slot,
    input  logic [31:0] map_u0,
    input  logic [31:0] map_l0,
    input  logic [31:0] map_u1,
    input  logic [31:0] map_l1,
    output logic        ifft_valid,
    output logic        ifft_first,
    output logic        ifft_last,
    output logic [1:0]  ifft_band,
    output logic [1:0]  ifft_size,
    output logic [9:0]  ifft_slot,
    output logic [31:0] ifft_u,
    output logic [31:0] ifft_l
);

    // Input register, stage levels, commutators and output register
    localparam int LATENCY = 273;
    localparam int DRAIN   = LATENCY + 2;

    // ------------------------------------------------------------------------
    // Hold, drain and clock gate (ungated clock)
    // ------------------------------------------------------------------------

    // A hold stops the gated clock, which freezes every stage, delay line,
    // macro and queue at once. The pipeline therefore counts only advancing
    // cycles and needs no enable of its own.
    logic       symbol_open;
    logic       hold;
    logic [8:0] drain_count;
    logic       in_flight;
    logic       gate_enable;
    logic       clk_ifft;

    assign hold        = symbol_open && !map_valid;
    assign in_flight   = map_valid || symbol_open || drain_count != '0;
    assign gate_enable = reset_div2 || (in_flight && !hold);

    always_ff @(posedge clk_div2) begin
        if (reset_div2)
            symbol_open <= 1'b0;
        else if (map_valid && !div2_first)
            symbol_open <= !map_last;
    end

    always_ff @(posedge clk_div2) begin
        if (reset_div2)
            drain_count <= '0;
        else if (map_valid)
            drain_count <= 9'(DRAIN);
        else if (!hold && drain_count != '0)
            drain_count <= drain_count - 9'd1;
    end

    dmx_clock_gate u_clock_gate (
        .clk         (clk_div2),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_ifft)
    );

    // ------------------------------------------------------------------------
    // Input pairs and symbol tags
    // ------------------------------------------------------------------------

    logic        symbol_start;
    logic [31:0] input_upper;
    logic [31:0] input_lower;
    logic [8:0]  tick;
    logic [13:0] head_tag;
    logic        final_valid;
    logic        final_first;
    logic        final_last;

    assign symbol_start = map_valid && map_first && div2_first;

    always_ff @(posedge clk_ifft) begin
        input_upper <= div2_first ? map_u0 : map_u1;
        input_lower <= div2_first ? map_l0 : map_l1;
    end

    always_ff @(posedge clk_ifft) begin
        if (reset_div2)
            tick <= '0;
        else
            tick <= tick + 9'd1;
    end

    // A symbol stays in the queue for LATENCY + N/2 cycles, so back-to-back
    // 64-point symbols keep at most ten in it.
    dmx_ifft_tag_queue #(.DEPTH(10), .WIDTH(14)) u_tag_queue (
        .clk      (clk_ifft),
        .reset    (reset_div2),
        .push     (symbol_start),
        .push_tag ({map_band, map_size, map_slot}),
        .pop      (final_last),
        .head_tag (head_tag)
    );

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------

    logic [31:0] stage1_upper, stage1_lower;
    logic [39:0] stage_upper [2:9];
    logic [39:0] stage_lower [2:9];
    logic        stage_load [2:9];
    logic [1:0]  stage_size [2:9];

    dmx_ifft_stage #(.STAGE(1), .IN_WIDTH(16), .OUT_WIDTH(16)) u_stage1 (
        .clk       (clk_ifft),
        .reset     (reset_div2),
        .tick      (tick),
        .load      (symbol_start),
        .load_size (map_size),
        .upper_in  (input_upper),
        .lower_in  (input_lower),
        .upper_out (stage1_upper),
        .lower_out (stage1_lower),
        .next_load (stage_load[2]),
        .next_size (stage_size[2]),
        .out_valid (),
        .out_first (),
        .out_last  ()
    );

    dmx_ifft_stage #(.STAGE(2), .IN_WIDTH(16), .OUT_WIDTH(20)) u_stage2 (
        .clk       (clk_ifft),
        .reset     (reset_div2),
        .tick      (tick),
        .load      (stage_load[2]),
        .load_size (stage_size[2]),
        .upper_in  (stage1_upper),
        .lower_in  (stage1_lower),
        .upper_out (stage_upper[3]),
        .lower_out (stage_lower[3]),
        .next_load (stage_load[3]),
        .next_size (stage_size[3]),
        .out_valid (),
        .out_first (),
        .out_last  ()
    );

    for (genvar stage = 3; stage <= 8; stage++) begin : g_stage
        dmx_ifft_stage #(.STAGE(stage), .IN_WIDTH(20), .OUT_WIDTH(20)) u_stage (
            .clk       (clk_ifft),
            .reset     (reset_div2),
            .tick      (tick),
            .load      (stage_load[stage]),
            .load_size (stage_size[stage]),
            .upper_in  (stage_upper[stage]),
            .lower_in  (stage_lower[stage]),
            .upper_out (stage_upper[stage+1]),
            .lower_out (stage_lower[stage+1]),
            .next_load (stage_load[stage+1]),
            .next_size (stage_size[stage+1]),
            .out_valid (),
            .out_first (),
            .out_last  ()
        );
    end

    logic [39:0] final_upper, final_lower;

    dmx_ifft_stage #(.STAGE(9), .IN_WIDTH(20), .OUT_WIDTH(20)) u_stage9 (
        .clk       (clk_ifft),
        .reset     (reset_div2),
        .tick      (tick),
        .load      (stage_load[9]),
        .load_size (stage_size[9]),
        .upper_in  (stage_upper[9]),
        .lower_in  (stage_lower[9]),
        .upper_out (final_upper),
        .lower_out (final_lower),
        .next_load (),
        .next_size (),
        .out_valid (final_valid),
        .out_first (final_first),
        .out_last  (final_last)
    );

    // ------------------------------------------------------------------------
    // Output reduction and registers
    // ------------------------------------------------------------------------

    function automatic logic [15:0] reduce(input logic signed [19:0] value);
        logic signed [20:0] rounded;
        rounded = (21'(value) + 21'sd2) >>> 2;
        if (rounded > 21'sd32767)
            return 16'h7fff;
        else if (rounded < -21'sd32768)
            return 16'h8000;
        else
            return rounded[15:0];
    endfunction

    always_ff @(posedge clk_ifft) begin
        ifft_u    <= {reduce(final_upper[39:20]), reduce(final_upper[19:0])};
        ifft_l    <= {reduce(final_lower[39:20]), reduce(final_lower[19:0])};
        ifft_band <= head_tag[13:12];
        ifft_size <= head_tag[11:10];
        ifft_slot <= head_tag[9:0];
    end

    // Valid and markers run on the ungated clock, so that they fall in the
    // cycles after a hold while the data registers keep their values.
    always_ff @(posedge clk_div2) begin
        if (reset_div2) begin
            ifft_valid <= 1'b0;
            ifft_first <= 1'b0;
            ifft_last  <= 1'b0;
        end else begin
            ifft_valid <= gate_enable && final_valid;
            ifft_first <= gate_enable && final_first;
            ifft_last  <= gate_enable && final_last;
        end
    end

endmodule
