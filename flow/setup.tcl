# ============================================================================
# setup.tcl : libraries, views and wire values at SS
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set threshold_flavours {RVT LVT SLVT}

set_thread_count $::env(DMX_THREADS)

# ============================================================================
# Physical views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ============================================================================
# Timing views
# ============================================================================

set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt $threshold_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Wires and cells
# ============================================================================

source $platform/setRC.tcl

# The platform's clock wire value is a weighted mean of M2 to M7. The trees
# are built on M5 and above, so clock nets are estimated on M5.
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* SDF*}
