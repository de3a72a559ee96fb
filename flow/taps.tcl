# ============================================================================
# taps.tcl : well taps and row ends
# ============================================================================

# A tap stands every 50 um along a row, with alternate rows offset by half
# that, so no cell is more than 25 um from a tap in its own row, inside the
# 30 um that the kit allows. The halo cuts the rows beside every macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo
