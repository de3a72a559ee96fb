# ============================================================================
# synthesize.tcl : gatesyn script for the flat block at SS
# ============================================================================

# gatesyn tools/synthesize.tcl flat|units NETLIST SDC REPORT_DIR THREADS RTL_FILES..
lassign $argv build netlist sdc report_dir threads
set rtl_files [lrange $argv 5 end]
file mkdir $report_dir

# ============================================================================
# Libraries
# ============================================================================

# RVT comes first, so the flops (SEQ is read in RVT only) and the clock cells
# are RVT. LVT and SLVT give faster logic, SLVT capped by the cell share that
# the report below prints.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin. Without it every flop maps to DFFHQN, which the
# layout swaps for SDFH. Scan cells and clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design
# ============================================================================

read_rtl -top marietta_dmx {*}$rtl_files

# Registers are kept one for one with the RTL, as written, so that the
# sign-off register checks and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units build keeps the borders of the top's units only to count their
# cells. The netlist of the flow is the flat build.
if {$build eq "units"} {
    set_keep_hierarchy {dmx_front_end dmx_ifft dmx_buffer_bank dmx_back_end dmx_ahb_regs dmx_core_port}
}

link_design marietta_dmx

# The clock multiplexers and gates are instantiated cells. An always-open
# gate is kept only under dont_touch.
set_dont_touch [get_cells {*_mux.u_mux *_mux.u_select_inverter *.u_icg}]

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

# Synthesis aims at 95% of each period. At its full period the div2 paths
# of the IFFT came out 28 ps short after placement, where its own estimate
# had them met.
set_layout_estimate -figures {aim 0.95}
synthesize -effort high -stages $report_dir/stages
write_netlist -flat -paths $netlist

# ============================================================================
# Reports
# ============================================================================

report_results > $report_dir/results.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/paths.rpt
report_wns > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt

# Share of each threshold flavour
set flavours {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
    incr total
}
set report [open $report_dir/thresholds.rpt w]
foreach {flavour label} {R RVT L LVT SL SLVT} {
    set count [dict get $flavours $flavour]
    puts $report [format "%-6s %8d %6.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

# Cells per unit, by the kept borders of the units build
if {$build eq "units"} {
    set units {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set unit [lindex [split $name ./] 0]
        if {$unit eq $name} { set unit (top) }
        dict incr units $unit
    }
    set report [open $report_dir/units.rpt w]
    puts $report [format "%-20s %8s" unit cells]
    foreach unit [lsort [dict keys $units]] {
        puts $report [format "%-20s %8d" $unit [dict get $units $unit]]
    }
    puts $report [format "%-20s %8d" total $total]
    close $report
}
