// ============================================================================
// dmx_payload_fifo.sv : two-clock payload word FIFO
// ============================================================================

module dmx_payload_fifo (
    input  logic        clk_core,
    input  logic        clk_div4,
    input  logic        reset_core,
    input  logic        reset_div4,
    input  logic        scan_en,
    input  logic [1:0]  core_phase,

    input  logic        write_enable,
    input  logic [63:0] write_data,
    output logic        write_room,

    output logic        head_valid,
    output logic [63:0] head_word,
    input  logic        head_pop
);

    // Seven free words cover the word register, the packer, the port byte and
    // the two bytes that still arrive after the room flag falls, with two to
    // spare. The lagging read pointer copy only hides free room.
    localparam logic [7:0] ROOM_LIMIT = 8'd121;

    logic [7:0] write_pointer;
    logic [7:0] published_pointer;
    logic [7:0] published_div4;
    logic [7:0] read_pointer;
    logic [7:0] read_pointer_core;
    logic [7:0] used_words;
    logic       read_enable;
    logic       empty;

    // ------------------------------------------------------------------------
    // Write side (core)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            write_pointer <= 8'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    // The published copy changes only in the last core cycle of a div4 period
    // and lags the word written at the same edge, so the div4 side never reads
    // a word before it is in the macro.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            published_pointer <= 8'd0;
        end else if (core_phase == 2'd3) begin
            published_pointer <= write_pointer;
        end
    end

    // The read pointer is a div4 register, taken here by a plain core flop
    // so that the subtraction starts from the core clock.
    assign used_words = write_pointer - read_pointer_core;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            read_pointer_core <= 8'd0;
            write_room        <= 1'b0;
        end else begin
            read_pointer_core <= read_pointer;
            write_room        <= (used_words <= ROOM_LIMIT);
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Each port of the macro is clocked only at the edges that use it.
    logic write_clk;
    logic read_clk;

    dmx_clock_gate u_write_gate (
        .clk         (clk_core),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    dmx_clock_gate u_read_gate (
        .clk         (clk_div4),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    dmx_regfile_128x64 u_storage (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer[6:0]),
        .read_data     (head_word)
    );

    // ------------------------------------------------------------------------
    // Read side (div4)
    // ------------------------------------------------------------------------

    // The published pointer is taken by a plain div4 flop first, because a
    // core-to-div4 path is timed over one core period.
    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            published_div4 <= 8'd0;
        end else begin
            published_div4 <= published_pointer;
        end
    end

    assign empty       = (read_pointer == published_div4);
    assign read_enable = (~head_valid | head_pop) & ~empty;

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            read_pointer <= 8'd0;
            head_valid   <= 1'b0;
        end else begin
            if (read_enable) begin
                read_pointer <= read_pointer + 8'd1;
            end
            head_valid <= read_enable | (head_valid & ~head_pop);
        end
    end

endmodule
