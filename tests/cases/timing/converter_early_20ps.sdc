# ============================================================================
# converter_early_20ps.sdc : converter inputs 20 ps earlier than their budget
# ============================================================================

# Read after the functional constraints. The converter inputs then miss
# hold at SS, which the finish stage's timing must fail on.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -min -20.0 [get_ports {dac_strobe[*] dac_level[*]}]
