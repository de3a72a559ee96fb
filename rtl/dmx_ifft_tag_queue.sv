// ============================================================================
// dmx_ifft_tag_queue.sv : tags of the symbols in flight
// ============================================================================

module dmx_ifft_tag_queue #(
    parameter int DEPTH = 10,
    parameter int WIDTH = 14
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             push,
    input  logic [WIDTH-1:0] push_tag,
    input  logic             pop,
    output logic [WIDTH-1:0] head_tag
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]         entries [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (push)
                write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH; index++)
            if (push && write_pointer == POINTER_WIDTH'(index))
                entries[index] <= push_tag;
    end

    always_comb begin
        head_tag = entries[0];
        for (int index = 1; index < DEPTH; index++)
            if (read_pointer == POINTER_WIDTH'(index))
                head_tag = entries[index];
    end

endmodule
