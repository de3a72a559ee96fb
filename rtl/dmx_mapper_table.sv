// ============================================================================
// dmx_mapper_table.sv : mapper table macros and table port
// ============================================================================

module dmx_mapper_table (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        read_request,
    input  logic        read_macro,
    input  logic [7:0]  read_address,
    output logic        read_issued,
    output logic [63:0] read_data,

    input  logic        tbl_request,
    input  logic        tbl_write,
    input  logic [10:0] tbl_index,
    input  logic [15:0] tbl_write_data,
    output logic        tbl_done,
    output logic [15:0] tbl_read_data,
    output logic        tbl_busy
);

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_READ,
        ACCESS_MODIFY,
        ACCESS_DONE
    } access_state_t;

    access_state_t access_state;

    // ------------------------------------------------------------------------
    // Table port sequence
    // ------------------------------------------------------------------------

    // The request is still high in the cycle of tbl_done, so it is taken
    // again only from the cycle after.
    always_ff @(posedge clk) begin
        if (reset) begin
            access_state <= ACCESS_IDLE;
            tbl_done     <= 1'b0;
        end else begin
            tbl_done <= (access_state == ACCESS_MODIFY);
            case (access_state)
                ACCESS_IDLE:   access_state <= tbl_request ? ACCESS_READ : ACCESS_IDLE;
                ACCESS_READ:   access_state <= ACCESS_MODIFY;
                ACCESS_MODIFY: access_state <= ACCESS_DONE;
                default:       access_state <= ACCESS_IDLE;
            endcase
        end
    end

    assign tbl_busy = (access_state != ACCESS_IDLE);

    logic        access_write;
    logic        access_macro;
    logic [7:0]  access_address;
    logic [1:0]  access_lane;
    logic [11:0] access_entry;

    always_ff @(posedge gated_clk) begin
        if (access_state == ACCESS_IDLE) begin
            access_write   <= tbl_write;
            access_macro   <= tbl_index[10];
            access_address <= tbl_index[9:2];
            access_lane    <= tbl_index[1:0];
            access_entry   <= tbl_write_data[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Macro arbitration
    // ------------------------------------------------------------------------

    logic [1:0]       macro_enable;
    logic [1:0]       macro_write;
    logic [1:0][7:0]  macro_address;
    logic [1:0][63:0] macro_read_data;
    logic [63:0]      access_word;
    logic [63:0]      merged_word;
    logic             access_uses;
    logic             access_writes;

    assign access_uses   = (access_state == ACCESS_READ)
                         | ((access_state == ACCESS_MODIFY) & access_write);
    assign access_writes = (access_state == ACCESS_MODIFY) & access_write;
    assign read_issued   = read_request & ~(access_uses & (access_macro == read_macro));

    // Every lane is written through a constant part-select. A variable
    // part-select on the left is written back by Yosys as a select with a
    // negative offset, which Verilator reads as zero.
    always_comb begin
        merged_word = access_word;
        for (int lane = 0; lane < 4; lane++) begin
            if (access_lane == 2'(lane)) begin
                merged_word[16*lane +: 16] = {4'd0, access_entry};
            end
        end
    end

    assign access_word = macro_read_data[access_macro];

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            if (access_uses & (access_macro == 1'(macro))) begin
                macro_enable[macro]  = 1'b1;
                macro_write[macro]   = access_writes;
                macro_address[macro] = access_address;
            end else begin
                macro_enable[macro]  = read_issued & (read_macro == 1'(macro));
                macro_write[macro]   = 1'b0;
                macro_address[macro] = read_address;
            end
        end
    end

    logic [1:0] macro_clk;

    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
        dmx_clock_gate u_gate (
            .clk         (clk),
            .enable      (macro_enable[macro]),
            .test_enable (scan_en),
            .gated_clk   (macro_clk[macro])
        );

        dmx_ram_256x64 u_table (
            .clk        (macro_clk[macro]),
            .enable     (macro_enable[macro]),
            .write      (macro_write[macro]),
            .address    (macro_address[macro]),
            .write_data (merged_word),
            .read_data  (macro_read_data[macro])
        );
    end

    // ------------------------------------------------------------------------
    // Mapper read data
    // ------------------------------------------------------------------------

    logic issued_macro;

    always_ff @(posedge clk) begin
        issued_macro <= read_macro;
    end

    assign read_data = macro_read_data[issued_macro];

    always_ff @(posedge gated_clk) begin
        if (access_state == ACCESS_MODIFY) begin
            tbl_read_data <= {4'd0, access_word[16*access_lane +: 12]};
        end
    end

endmodule
