# ============================================================================
# converter_late_8ps.sdc : converter inputs 8 ps later than their budget
# ============================================================================

# Read after the functional constraints. The converter inputs then keep
# positive setup slack at SS at 1.25 GHz, but less than the 4 ps aim, which
# the finish stage's timing must fail on.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 620.0 [get_ports {dac_strobe[*] dac_level[*]}]
