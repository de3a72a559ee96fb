# ============================================================================
# path_classes.tcl : crossing classes of the path record
# ============================================================================

# Classes are chosen by their launch and capture clocks and by the names of
# the registers and macros at their start or end, as synthesis keeps them in
# the flat netlist. Patterns are Tcl glob patterns and must not hold
# brackets. Crossing classes take register-to-register paths only.

# ============================================================================
# Datapath crossings
# ============================================================================

path_class bank_output    "Filter bank output"            clk_div4 clk_core -start u_back_end.u_bank.*
path_class buffer_read    "Symbol-buffer reads"           clk_div2 clk_div4 -start u_buffer_bank.*
path_class buffer_macro   "Symbol-buffer macro read data" clk_div2 clk_div2 -start u_buffer_bank.*.u_macro
path_class buffer_request "Symbol-buffer read requests"   clk_div4 clk_div2 -start u_buffer_bank.*
path_class fifo_write     "Payload FIFO"                  clk_core clk_div4 -start u_front_end.u_fifo.*
path_class fifo_return    "Payload FIFO read pointer"     clk_div4 clk_core -start u_front_end.u_fifo.*
path_class map_stream     "Mapper to IFFT"                clk_div4 clk_div2 -start u_front_end.u_mapper.*

# ============================================================================
# Budget loop
# ============================================================================

path_class loop_events    "Budget loop, core to div4"     clk_core clk_div4 -start u_back_end.u_loop.*

# The loop's div4 side drives only div4 registers, so no path may close the
# loop back into the core clock.
path_class loop_return    "Budget loop, div4 to core"     clk_div4 clk_core -either u_back_end.u_loop.* -none

# ============================================================================
# Host port and resets
# ============================================================================

# The host crossings are bounded by max-delay exceptions and have no hold
# check.
path_class host_in        "Host synchronizers into the core clocks" \
    hclk {clk_core clk_div2 clk_div4} -no_hold
path_class host_out       "Host synchronizers into hclk" \
    {clk_core clk_div2 clk_div4} hclk -no_hold
path_class config_image   "Configuration image into clk_core" clk_div4 clk_core -start u_core_port.*
path_class reset_release  "Reset release from the core clock" \
    clk_core {clk_div2 clk_div4 hclk} -start u_reset_control.*
path_class divider_phase  "Divider phase into clk_div2" clk_core clk_div2 -start u_clock_gen.*

# A lock-up latch of the scan chains passes a bit from one core tree to a
# scan input on another. The scan input is deselected while scan_en is low,
# so the link carries no functional data.
path_class scan_lockup    "Lock-up latch into a scan input" \
    {clk_core clk_div2 clk_div4} {clk_core clk_div2 clk_div4} -start scan_lockup_*
