// ============================================================================
// dmx_ifft_stage.sv : one IFFT stage with rotation and commutator
// ============================================================================

module dmx_ifft_stage #(
    parameter int STAGE     = 1,
    parameter int IN_WIDTH  = 20,
    parameter int OUT_WIDTH = 20
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic [8:0]             tick,
    input  logic                   load,
    input  logic [1:0]             load_size,
    input  logic [2*IN_WIDTH-1:0]  upper_in,
    input  logic [2*IN_WIDTH-1:0]  lower_in,
    output logic [2*OUT_WIDTH-1:0] upper_out,
    output logic [2*OUT_WIDTH-1:0] lower_out,
    output logic                   next_load,
    output logic [1:0]             next_size,
    output logic                   out_valid,
    output logic                   out_first,
    output logic                   out_last
);

    // Stages 3, 6 and 9 begin with the W8 rotation of the stage before, and
    // stages 3 and 6 end with the twiddle multipliers.
    localparam bit TAKES_W8    = STAGE % 3 == 0;
    localparam bit MULTIPLIES  = STAGE == 3 || STAGE == 6;
    localparam bit TURNS_LOWER = STAGE % 3 != 0;
    localparam int ENTRY       = TAKES_W8 ? 1 : 0;
    localparam int LEVELS      = ENTRY + 1 + (MULTIPLIES ? 2 : 0);
    localparam int DEPTH       = STAGE == 9 ? 0 : 1 << (8 - STAGE);
    localparam int HALF_BIT    = STAGE == 9 ? 0 : 8 - STAGE;
    localparam int PAIR_BIT    = STAGE == 9 ? 0 : 9 - STAGE;
    localparam int GROUP_BIT   = STAGE >= 8 ? 1 : 10 - STAGE;
    localparam int WIDTH       = STAGE == 1 ? 16 : 20;

    // ------------------------------------------------------------------------
    // Position tracking and control pipeline
    // ------------------------------------------------------------------------

    logic       valid;
    logic [8:0] position;
    logic [1:0] size;

    dmx_ifft_tracker u_tracker (
        .clk       (clk),
        .reset     (reset),
        .load      (load),
        .load_size (load_size),
        .valid     (valid),
        .position  (position),
        .size      (size)
    );

    logic [LEVELS:1]      valid_pipe;
    logic [LEVELS:1]      active_pipe;
    logic [LEVELS:1][8:0] position_pipe;
    logic [LEVELS:1][1:0] size_pipe;
    logic [LEVELS:0]      valid_at;
    logic [LEVELS:0]      active_at;
    logic [LEVELS:0][8:0] position_at;
    logic [LEVELS:0][1:0] size_at;

    assign valid_at    = {valid_pipe, valid};
    assign active_at   = {active_pipe, valid && int'(size) + STAGE > 3};
    assign position_at = {position_pipe, position};
    assign size_at     = {size_pipe, size};

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe  <= '0;
            active_pipe <= '0;
        end else begin
            for (int level = 1; level <= LEVELS; level++) begin
                valid_pipe[level]  <= valid_at[level-1];
                active_pipe[level] <= active_at[level-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int level = 1; level <= LEVELS; level++) begin
            position_pipe[level] <= position_at[level-1];
            size_pipe[level]     <= size_at[level-1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage entry
    // ------------------------------------------------------------------------

    logic [2*WIDTH-1:0] entry_upper, entry_lower;
    logic [2*WIDTH-1:0] widened_upper, widened_lower;

    always_comb begin
        if (IN_WIDTH == WIDTH) begin
            widened_upper = (2*WIDTH)'(upper_in);
            widened_lower = (2*WIDTH)'(lower_in);
        end else begin
            widened_upper = {WIDTH'(signed'(upper_in[2*IN_WIDTH-1:IN_WIDTH])),
                             WIDTH'(signed'(upper_in[IN_WIDTH-1:0]))};
            widened_lower = {WIDTH'(signed'(lower_in[2*IN_WIDTH-1:IN_WIDTH])),
                             WIDTH'(signed'(lower_in[IN_WIDTH-1:0]))};
        end
    end

    // After the commutator every sample that the previous stage's W8
    // rotation concerns is on the lower path, so one rotator serves.
    if (TAKES_W8) begin : g_w8
        logic enable;

        assign enable = valid && int'(size) + STAGE > 4 && position[GROUP_BIT];

        always_ff @(posedge clk) begin
            entry_upper <= widened_upper;
        end

        dmx_ifft_w8_rotator u_rotator (
            .clk        (clk),
            .enable     (enable),
            .sample_in  (widened_lower),
            .sample_out (entry_lower)
        );
    end else begin : g_entry
        assign entry_upper = widened_upper;
        assign entry_lower = widened_lower;
    end

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------

    logic [2*WIDTH-1:0] butterfly_upper, butterfly_lower;
    logic               rotate_lower;

    assign rotate_lower = TURNS_LOWER && active_at[ENTRY] && position_at[ENTRY][HALF_BIT];

    dmx_ifft_butterfly #(.WIDTH(WIDTH), .HALVE(STAGE == 1)) u_butterfly (
        .clk          (clk),
        .active       (active_at[ENTRY]),
        .rotate_lower (rotate_lower),
        .upper_in     (entry_upper),
        .lower_in     (entry_lower),
        .upper_out    (butterfly_upper),
        .lower_out    (butterfly_lower)
    );

    // ------------------------------------------------------------------------
    // Twiddle multipliers
    // ------------------------------------------------------------------------

    logic [2*WIDTH-1:0] rotated_upper, rotated_lower;

    if (MULTIPLIES) begin : g_twiddle
        localparam int STRIDE = STAGE == 3 ? 1 : 8;

        // Exponents of the 512-point table, zero in pass mode
        logic [8:0]         entry_position;
        logic [2:0]         factor;
        logic [5:0]         offset;
        logic [8:0]         upper_exponent, lower_exponent;
        logic signed [15:0] upper_cosine, upper_sine, lower_cosine, lower_sine;
        logic signed [15:0] upper_cosine_q, upper_sine_q, lower_cosine_q, lower_sine_q;

        assign entry_position = position_at[ENTRY];
        assign factor         = {1'b0, entry_position[PAIR_BIT], entry_position[GROUP_BIT]};
        assign offset         = 6'(entry_position[HALF_BIT:0]);

        always_comb begin
            if (active_at[ENTRY]) begin
                upper_exponent = 9'(int'(factor) * int'(offset) * STRIDE);
                lower_exponent = 9'((int'(factor) + 4) * int'(offset) * STRIDE);
            end else begin
                upper_exponent = '0;
                lower_exponent = '0;
            end
        end

        dmx_ifft_twiddle_rom u_upper_rom (
            .exponent (upper_exponent),
            .cosine   (upper_cosine),
            .sine     (upper_sine)
        );

        dmx_ifft_twiddle_rom u_lower_rom (
            .exponent (lower_exponent),
            .cosine   (lower_cosine),
            .sine     (lower_sine)
        );

        always_ff @(posedge clk) begin
            upper_cosine_q <= upper_cosine;
            upper_sine_q   <= upper_sine;
            lower_cosine_q <= lower_cosine;
            lower_sine_q   <= lower_sine;
        end

        dmx_ifft_cmul u_upper_multiplier (
            .clk        (clk),
            .sample_in  (butterfly_upper),
            .cosine     (upper_cosine_q),
            .sine       (upper_sine_q),
            .sample_out (rotated_upper)
        );

        dmx_ifft_cmul u_lower_multiplier (
            .clk        (clk),
            .sample_in  (butterfly_lower),
            .cosine     (lower_cosine_q),
            .sine       (lower_sine_q),
            .sample_out (rotated_lower)
        );
    end else begin : g_direct
        assign rotated_upper = butterfly_upper;
        assign rotated_lower = butterfly_lower;
    end

    // ------------------------------------------------------------------------
    // Commutator
    // ------------------------------------------------------------------------

    logic swap;

    assign swap = active_at[LEVELS] && position_at[LEVELS][HALF_BIT];

    if (STAGE == 1) begin : g_commutator_128
        dmx_ifft_commutator_128 u_commutator (
            .clk       (clk),
            .reset     (reset),
            .swap      (swap),
            .upper_in  (rotated_upper),
            .lower_in  (rotated_lower),
            .upper_out (upper_out),
            .lower_out (lower_out)
        );
    end else if (STAGE == 2) begin : g_commutator_64
        dmx_ifft_commutator_64 u_commutator (
            .clk       (clk),
            .reset     (reset),
            .swap      (swap),
            .upper_in  (rotated_upper),
            .lower_in  (rotated_lower),
            .upper_out (upper_out),
            .lower_out (lower_out)
        );
    end else if (STAGE < 9) begin : g_commutator
        dmx_ifft_commutator #(.DEPTH(DEPTH), .WIDTH(2*WIDTH)) u_commutator (
            .clk       (clk),
            .swap      (swap),
            .upper_in  (rotated_upper),
            .lower_in  (rotated_lower),
            .upper_out (upper_out),
            .lower_out (lower_out)
        );
    end else begin : g_output
        assign upper_out = rotated_upper;
        assign lower_out = rotated_lower;
    end

    // ------------------------------------------------------------------------
    // Start of the symbol at the next stage input
    // ------------------------------------------------------------------------

    if (STAGE < 9) begin : g_next
        dmx_ifft_event_delay #(.DELAY(LEVELS + DEPTH - 1)) u_event_delay (
            .clk       (clk),
            .reset     (reset),
            .tick      (tick),
            .event_in  (valid && position == '0),
            .size_in   (size),
            .event_out (next_load),
            .size_out  (next_size)
        );
    end else begin : g_last
        assign next_load = 1'b0;
        assign next_size = '0;
    end

    assign out_valid = valid_at[LEVELS];
    assign out_first = valid_at[LEVELS] && position_at[LEVELS] == '0;
    assign out_last  = valid_at[LEVELS] && position_at[LEVELS] == 9'((32 << size_at[LEVELS]) - 1);

endmodule
