# ============================================================================
# port_hold.sdc : layout-only hold aim at the converter inputs
# ============================================================================

# Read by the layout's sessions after each mode's own constraints, never by
# sign-off. Between a 612 ps budget and a hold check from 0 ps, the converter
# inputs leave about 30 ps of setup slack at SS for their hold delay, which
# the stage's hold margin would take whole. Their minimum input delay is
# raised by the part of that margin beyond ::port_hold_margin, so hold
# repair pads them to the sign-off need plus that smaller margin.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival $::port_hold_clock] -min $::port_hold_offset \
    [get_ports {dac_strobe[*] dac_level[*]}]
