// ============================================================================
// dmx_budget_converter.sv : converter strobe and FIFO level status
// ============================================================================

module dmx_budget_converter (
    input  logic       clk,
    input  logic       reset,
    input  logic [1:0] core_phase,
    input  logic [2:0] dac_strobe,
    input  logic [4:0] dac_level,
    output logic       sync_flag,
    output logic [4:0] level_min,
    output logic [4:0] level_max,
    output logic [7:0] strobe_count
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic [1:0] strobe;
    logic [4:0] level;

    // Bit 2 of the strobe is reserved and is not registered.
    always_ff @(posedge clk) begin
        if (reset)
            strobe <= 2'b00;
        else
            strobe <= dac_strobe[1:0];
    end

    always_ff @(posedge clk) begin
        level <= dac_level;
    end

    // ------------------------------------------------------------------------
    // Frame sync flag
    // ------------------------------------------------------------------------

    // The div4 side samples the flag at the edge that ends phase 3, so the
    // flag is dropped at that edge unless a new event arrives with it.
    always_ff @(posedge clk) begin
        if (reset)
            sync_flag <= 1'b0;
        else
            sync_flag <= strobe[0] | (sync_flag & (core_phase != 2'd3));
    end

    // ------------------------------------------------------------------------
    // Watermarks and strobe count
    // ------------------------------------------------------------------------

    logic [4:0] minimum;
    logic [4:0] maximum;
    logic [7:0] count;

    always_ff @(posedge clk) begin
        if (reset) begin
            minimum <= 5'd31;
            maximum <= 5'd0;
        end else if (strobe[1]) begin
            minimum <= level;
            maximum <= level;
        end else begin
            if (level < minimum)
                minimum <= level;
            if (level > maximum)
                maximum <= level;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            count <= 8'd0;
        else if (strobe[0] && count != 8'hff)
            count <= count + 8'd1;
    end

    // ------------------------------------------------------------------------
    // Snapshots for the div4 side
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            level_min    <= 5'd31;
            level_max    <= 5'd0;
            strobe_count <= 8'd0;
        end else if (core_phase == 2'd3) begin
            level_min    <= minimum;
            level_max    <= maximum;
            strobe_count <= count;
        end
    end

endmodule
