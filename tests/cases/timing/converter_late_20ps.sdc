# ============================================================================
# converter_late_20ps.sdc : converter inputs 20 ps later than their budget
# ============================================================================

# Read after the functional constraints. The converter inputs then miss
# setup at SS at 1.25 GHz, which the finish stage's timing must fail on.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 632.0 [get_ports {dac_strobe[*] dac_level[*]}]
