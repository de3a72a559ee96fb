# ============================================================================
# marietta_dmx.shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF (the ASAP7 library units).

# ============================================================================
# Scan clock
# ============================================================================

# Both clock multiplexers select this clock, and the divider gates are held
# open, so every register shifts on it.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their arcs carry twice the OCV.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode selects the scan clock at both clock multiplexers and opens the
# divider gates.
set_case_analysis 1 [get_ports test_mode]

# Shift mode puts every scan flop on its scan input and opens every
# functional clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Lock-up latches
# ============================================================================

# Where a chain passes from one clock tree to another, a latch on the
# launching tree opens on the falling edge and the next flop takes the bit
# on the rising edge. No time is borrowed through a latch, so the link into
# it is held to the falling edge and the link out of it starts there.
set_max_time_borrow 0.0 [get_cells -quiet scan_lockup_*]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Tester ports
# ============================================================================

# The tester drives and samples every port on the scan clock, with a fifth
# of the period outside the block. The functional clock ports are stopped at
# the clock multiplexers, and their input delay only keeps them constrained.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {scan_in[*] scan_en test_mode rst_core_n hresetn clk_core hclk
    pl_data[*] pl_band[*] pl_sos pl_valid dac_strobe[*] dac_level[*]
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set_input_delay  {*}$outside -max 2000.0 $tester_inputs
set_input_delay  {*}$outside -min 0.0    $tester_inputs
set_output_delay {*}$outside -max 2000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0    [all_outputs]

# ============================================================================
# Exceptions
# ============================================================================

# Scan enable holds every scan flop on its scan input in this mode, and the
# converter inputs reach only the data pins of the seven scan flops that
# capture them (make shift-data-pins proves it on the netlist). Those pins
# select nothing while scan_en is high, so no shift path starts at these
# ports. Their functional budgets are timed in functional mode.
set_false_path -from [get_ports {dac_strobe[0] dac_strobe[1] dac_level[*]}]
