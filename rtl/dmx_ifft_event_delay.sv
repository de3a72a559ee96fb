// ============================================================================
// dmx_ifft_event_delay.sv : symbol start events delayed to the next stage
// ============================================================================

module dmx_ifft_event_delay #(
    parameter int DELAY = 1
) (
    input  logic       clk,
    input  logic       reset,
    input  logic [8:0] tick,
    input  logic       event_in,
    input  logic [1:0] size_in,
    output logic       event_out,
    output logic [1:0] size_out
);

    // Symbols last at least 32 cycles, so a delay below 32 holds at most one
    // event and a countdown does. Longer delays keep a queue of due ticks.
    if (DELAY < 32) begin : g_countdown
        logic       pending;
        logic [4:0] count;

        assign event_out = pending && count == '0;

        always_ff @(posedge clk) begin
            if (reset) begin
                pending <= 1'b0;
                count   <= '0;
            end else if (event_in) begin
                pending <= 1'b1;
                count   <= 5'(DELAY - 1);
            end else if (pending) begin
                pending <= count != '0;
                count   <= count - 5'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (event_in)
                size_out <= size_in;
        end
    end else begin : g_queue
        // At most DELAY / 32 events wait, and a new event may take the slot
        // of one that leaves at the same edge.
        localparam int DEPTH         = 1 << $clog2((DELAY + 31) / 32);
        localparam int POINTER_WIDTH = $clog2(DEPTH);
        localparam int TICK_WIDTH    = $clog2(DELAY) + 1;

        logic [TICK_WIDTH-1:0]  due [DEPTH];
        logic [1:0]             size [DEPTH];
        logic [POINTER_WIDTH:0] write_pointer;
        logic [POINTER_WIDTH:0] read_pointer;
        logic                   empty;

        assign empty     = write_pointer == read_pointer;
        assign event_out = !empty && due[read_pointer[POINTER_WIDTH-1:0]] == tick[TICK_WIDTH-1:0];
        assign size_out  = size[read_pointer[POINTER_WIDTH-1:0]];

        always_ff @(posedge clk) begin
            if (reset) begin
                write_pointer <= '0;
                read_pointer  <= '0;
            end else begin
                if (event_in)
                    write_pointer <= write_pointer + 1'b1;
                if (event_out)
                    read_pointer <= read_pointer + 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (event_in) begin
                due[write_pointer[POINTER_WIDTH-1:0]]  <= TICK_WIDTH'(tick + 9'(DELAY));
                size[write_pointer[POINTER_WIDTH-1:0]] <= size_in;
            end
        end
    end

endmodule
