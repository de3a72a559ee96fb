// ============================================================================
// ahb_master.sv : single-transfer AHB-Lite master
// ============================================================================

module ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [15:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam int OKAY    = 0;
    localparam int ERROR   = 1;
    localparam int ABORTED = 2;
    localparam int HUNG    = 3;

    localparam int WAIT_LIMIT = 256;

    // Inputs change a little after the edge. Driving them at the edge itself
    // races with the slave, whose clock passes through the test clock
    // multiplexer in the same time step.
    localparam real DRIVE_NS = 0.4;

    // ------------------------------------------------------------------------
    // Slave outputs seen half a cycle before each edge
    // ------------------------------------------------------------------------

    // Sampling at the falling edge keeps the master free of races with the
    // slave's own registers in every simulator and on netlists.
    logic        reset_seen    = 1'b1;
    logic        ready_seen    = 1'b1;
    logic        response_seen = 1'b0;
    logic [31:0] read_seen     = '0;

    always @(negedge hclk) begin
        reset_seen    = !hresetn;
        ready_seen    = hreadyout;
        response_seen = hresp;
        read_seen     = hrdata;
    end

    // ------------------------------------------------------------------------
    // Bus state and statistics
    // ------------------------------------------------------------------------

    int transfers      = 0;
    int error_count    = 0;
    int protocol_count = 0;
    int longest_wait   = 0;
    int last_waits     = 0;

    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'b010;
        hwdata = '0;
    end

    // ------------------------------------------------------------------------
    // One transfer, address phase driven now
    // ------------------------------------------------------------------------

    // The caller is DRIVE_NS past a rising edge of hclk. The address phase is
    // taken at the next edge and the data phase ends at the first edge with
    // HREADYOUT high. A reset in either phase abandons the transfer.
    task automatic transfer_now(input  logic        write_access,
                                input  logic [15:0] address,
                                input  logic [31:0] write_value,
                                output logic [31:0] read_value,
                                output int          response,
                                input  logic [2:0]  size = 3'b010);
        int  waits;
        logic error_first;

        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write_access;
        hsize  = size;
        @(posedge hclk);
        #(DRIVE_NS);

        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'b010;
        hwdata = write_access ? write_value : 32'h0;
        read_value  = '0;
        response    = OKAY;
        waits       = 0;
        error_first = 1'b0;
        if (reset_seen) begin
            response = ABORTED;
        end else begin
            forever begin
                @(posedge hclk);
                #(DRIVE_NS);
                if (reset_seen) begin
                    response = ABORTED;
                    break;
                end
                if (ready_seen)
                    break;
                error_first = response_seen;
                waits++;
                if (waits >= WAIT_LIMIT) begin
                    response = HUNG;
                    break;
                end
            end
        end

        // ERROR is a two-cycle response
        if (response == OKAY && response_seen) begin
            response = ERROR;
            error_count++;
            if (!error_first)
                protocol_count++;
        end
        if (response == OKAY)
            read_value = read_seen;

        transfers++;
        last_waits = waits;
        if (waits > longest_wait)
            longest_wait = waits;
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] value, output int response);
        logic [31:0] unused;
        @(posedge hclk);
        #(DRIVE_NS);
        transfer_now(1'b1, address, value, unused, response);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] value, output int response);
        @(posedge hclk);
        #(DRIVE_NS);
        transfer_now(1'b0, address, 32'h0, value, response);
    endtask

    // Address-phase signals at random, with the bus not waiting on them.
    task automatic random_cycles(input int cycles);
        repeat (cycles) begin
            @(posedge hclk);
            #(DRIVE_NS);
            hsel   = 1'($urandom);
            haddr  = 16'($urandom);
            htrans = 2'($urandom);
            hwrite = 1'($urandom);
            hsize  = 3'($urandom);
            hwdata = $urandom;
        end
        @(posedge hclk);
        #(DRIVE_NS);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'b010;
    endtask

    function automatic string response_name(input int response);
        case (response)
            OKAY:    return "OKAY";
            ERROR:   return "ERROR";
            ABORTED: return "ABORTED";
            default: return "HUNG";
        endcase
    endfunction

endmodule
