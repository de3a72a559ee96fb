# ============================================================================
# scenes.tcl : both modes at the slow and fast corners
# ============================================================================

# setup.tcl has read the SS views. The FF views are read beside them, and
# each scene names its own set, so one session repairs setup at SS and hold
# at FF. The macros have a typical view only, which serves both corners.
set slow_libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set fast_libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib]
foreach vt $threshold_flavours {
    foreach group [list INVBUF_${vt}_%s_nldm_220122 SIMPLE_${vt}_%s_nldm_211120 \
                       AO_${vt}_%s_nldm_211120 OA_${vt}_%s_nldm_211120] {
        lappend slow_libraries $lib_dir/asap7sc7p5t_[format $group SS].lib.gz
        lappend fast_libraries $lib_dir/asap7sc7p5t_[format $group FF].lib.gz
    }
}
foreach library $fast_libraries {
    read_liberty $library
}
set macro_libraries [lmap macro $macros { file join $lib_dir $macro.lib }]

# ============================================================================
# Modes and scenes
# ============================================================================

# The tree is built by now, so the constraints propagate every clock. The
# port budgets count from the register nearest the mean clock arrival, which
# is chosen as the constraints are read, so a stage reads them again once
# its wires are estimated.
#
# A stage that repairs hold passes its margin, and the converter inputs are
# then aimed at port_hold_margin instead (port_hold.sdc).
set ::clock_tree_built 1
set ::flow_dir [file dirname [info script]]
set ::port_hold_margin 4.0
proc read_constraints {{hold_margin 0.0}} {
    read_sdc -mode func  $::env(DMX_SDC)
    read_sdc -mode shift $::env(DMX_SHIFT_SDC)
    if {$hold_margin > $::port_hold_margin} {
        set ::port_hold_offset [expr {$hold_margin - $::port_hold_margin}]
        foreach {mode clock} {func clk_core shift scan_clk} {
            set ::port_hold_clock $clock
            read_sdc -mode $mode [file join $::flow_dir port_hold.sdc]
        }
    }
}
read_constraints

define_scene func_slow  -mode func  -liberty [concat $slow_libraries $macro_libraries]
define_scene func_fast  -mode func  -liberty [concat $fast_libraries $macro_libraries]
define_scene shift_slow -mode shift -liberty [concat $slow_libraries $macro_libraries]
define_scene shift_fast -mode shift -liberty [concat $fast_libraries $macro_libraries]
