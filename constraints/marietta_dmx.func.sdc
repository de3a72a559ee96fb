# ============================================================================
# marietta_dmx.func.sdc : functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF (the ASAP7 library units).

# ============================================================================
# Speed grade
# ============================================================================

# The core period in ps. The constraints of the 1.25 GHz grade are written
# from those of the 1.0625 GHz grade by scripts/grade_files.py, which changes
# this line and the title only. Every other figure is kept in ps at both
# grades: the port budgets, the setup uncertainties and the hold uncertainty.
set core_period 941.176

# ============================================================================
# Core clock family
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]

# Core root and divider gates, found by cell type
set core_root [get_pins -filter "direction == output" \
    -of_objects [get_cells -filter "ref_name =~ AO22*" *core_mux*]]
set div2_clock [get_pins -filter "direction == output" \
    -of_objects [get_cells -filter "ref_name =~ ICG*" *clock_gen*div2*]]
set div4_clock [get_pins -filter "direction == output" \
    -of_objects [get_cells -filter "ref_name =~ ICG*" *clock_gen*div4*]]

# The divided clocks leave the two divider gates. Each gate passes one core
# pulse in two or four, so the edges are counted on the core root.
create_generated_clock -name clk_div2 -source $core_root -master_clock clk_core \
    -edges {1 2 5} $div2_clock
create_generated_clock -name clk_div4 -source $core_root -master_clock clk_core \
    -edges {1 2 9} $div4_clock

set_clock_uncertainty -setup 28.236  [get_clocks clk_core]
set_clock_uncertainty -setup 56.471  [get_clocks clk_div2]
set_clock_uncertainty -setup 112.942 [get_clocks clk_div4]
set_clock_uncertainty -hold  8.0     [get_clocks {clk_core clk_div2 clk_div4}]

# ============================================================================
# Host clock
# ============================================================================

create_clock -name hclk -period 4000.0 [get_ports hclk]

set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold  8.0   [get_clocks hclk]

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

# Functional mode selects the port clocks at both clock multiplexers.
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps every scan flop on its data input and every clock
# gate on its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Converter, east edge
set converter_inputs  [get_ports {dac_strobe[*] dac_level[*]}]
set converter_outputs [get_ports {dac_sample0[*] dac_sample1[*] dac_valid}]
set_input_delay  {*}$outside -max 612.0 $converter_inputs
set_input_delay  {*}$outside -min 0.0   $converter_inputs
set_output_delay {*}$outside -max 612.0 $converter_outputs
set_output_delay {*}$outside -min 0.0   $converter_outputs

# Payload, west edge
set payload_inputs  [get_ports {pl_data[*] pl_band[*] pl_sos pl_valid}]
set payload_outputs [get_ports pl_ready]
set_input_delay  {*}$outside -max 424.0 $payload_inputs
set_input_delay  {*}$outside -min 0.0   $payload_inputs
set_output_delay {*}$outside -max 424.0 $payload_outputs
set_output_delay {*}$outside -min 0.0   $payload_outputs

# Core reset and test ports, south edge. The scan clock is stopped at both
# clock multiplexers in this mode, and its input delay only keeps the port
# constrained.
set core_async_inputs [get_ports rst_core_n]
set test_inputs       [get_ports {scan_in[*] scan_en test_mode scan_clk}]
set test_outputs      [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 100.0 $core_async_inputs
set_input_delay  {*}$outside -min 0.0   $core_async_inputs
set_input_delay  {*}$outside -max 100.0 $test_inputs
set_input_delay  {*}$outside -min 0.0   $test_inputs
set_output_delay {*}$outside -max 100.0 $test_outputs
set_output_delay {*}$outside -min 0.0   $test_outputs

# AHB-Lite, north edge
set host_outside [at_mean_arrival hclk]
set host_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] hresetn}]
set host_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$host_outside -max 2000.0 $host_inputs
set_input_delay  {*}$host_outside -min 0.0    $host_inputs
set_output_delay {*}$host_outside -max 2000.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0    $host_outputs

# ============================================================================
# Exceptions
# ============================================================================

set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]

# No multicycle path is set between clk_core, clk_div2 and clk_div4. Every
# crossing among them is timed between the nearest launch and capture
# edges, one period of the faster clock, and the routed path record of the
# run records the worst slack of each crossing class.

# The core reset is asserted asynchronously and released through the reset
# synchronizer, so only its spread to the synchronizer flops is bounded, to
# one core period, and its removal check is dropped.
set_max_delay $core_period -ignore_clock_latency -from $core_async_inputs
set_false_path -hold -from $core_async_inputs

# The host and core clocks are asynchronous. Requests and acknowledges cross
# through two-flop synchronizers and the data beside them is held for at
# least two cycles of the receiving clock, so each crossing is bounded to one
# period of the fastest receiving clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_clocks
set_false_path -hold -from [get_clocks hclk] -to $core_clocks

# Same reason, from the core clocks into the host clock.
set_max_delay 4000.0 -ignore_clock_latency -from $core_clocks -to [get_clocks hclk]
set_false_path -hold -from $core_clocks -to [get_clocks hclk]

# The scan outputs carry the last flop of each chain, which no functional
# receiver reads. They are timed in shift mode only.
set_false_path -to $test_outputs
