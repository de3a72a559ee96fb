# ============================================================================
# handoff.tcl : timing and abstract views at one corner
# ============================================================================

set corner [string tolower $::env(DMX_CORNER)]
if {$corner ni {ss tt ff}} {
    error "handoff: corner '$corner' is none of ss, tt, ff"
}
set code [string toupper $corner]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count $::env(DMX_THREADS)

set output  $::env(DMX_OUTPUT)
set reports $::env(DMX_REPORTS)
file mkdir $output $reports

# ============================================================================
# Layout and parasitics
# ============================================================================

read_db $::env(DMX_INPUT)/marietta_dmx.odb

# ============================================================================
# Timing views of this corner only
# ============================================================================

# A second corner in this session would give every view the slow corner's
# clock-to-output, so only the libraries of this corner are read. The macros
# have a typical view only, which serves every corner.
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
}
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

read_spef $::env(DMX_INPUT)/marietta_dmx.spef

# ============================================================================
# Constraints
# ============================================================================

# The model counts an input's driving cell into every arc from that port,
# and the top adds its own driver again, so the functional constraints are
# read without their set_driving_cell lines.
set channel [open $::env(DMX_SDC)]
set constraints [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $constraints \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set view_sdc $reports/marietta_dmx.views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
puts "handoff: $dropped set_driving_cell lines left out of $view_sdc"

set ::clock_tree_built 1
read_sdc $view_sdc

# The divided clocks must exist in this session, or the paths of the
# converter and payload ports have no clock in the model.
foreach clock {clk_core clk_div2 clk_div4 hclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        error "handoff: clock $clock is not defined by $::env(DMX_SDC)"
    }
}

# ============================================================================
# Views
# ============================================================================

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set liberty $output/marietta_dmx_$corner.lib
write_timing_model -library_name marietta_dmx_$corner -cell_name marietta_dmx $liberty
puts "handoff: wrote $liberty"

if {$corner eq "tt"} {
    write_abstract_lef $output/marietta_dmx.lef
    puts "handoff: wrote $output/marietta_dmx.lef"
}
