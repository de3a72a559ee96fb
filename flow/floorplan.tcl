# ============================================================================
# floorplan.tcl : core outline, macros, taps, grid, pins, scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $::env(DMX_NETLIST)
link_design marietta_dmx
read_sdc $::env(DMX_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Core size
# ============================================================================

# The core outline is frozen at the size that the netlist of release 1.5
# gives at 64% utilization and 1.6 to 1. The netlist is still measured, to
# show that it fits that outline.
set utilization           0.64
set utilization_tolerance 0.02
set core_width            239.490
set core_height           151.200
set aspect                1.6
set margin                2.16
set tap_pitch             25.0
set row_height            0.27

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

set cell_area  0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQNx* [$master getName]]} { incr plain_flops }
}
set scan_area [expr {$plain_flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set tap_area  [master_area TAPCELL_ASAP7_75t_R]

# The tap count follows from the rows and their length. One tap per 25 um
# of row and two row ends is an upper bound, which covers the extra ends of
# the rows that the macros cut.
set taps [expr {$core_height / $row_height * ($core_width / $tap_pitch + 2)}]
set needed [expr {$cell_area + $scan_area + $macro_area + $taps * $tap_area}]
set fill [expr {$needed / ($core_width * $core_height)}]

puts [format "core: cells %.1f, scan %.1f, macros %.1f, taps %.0f x %.4f um2" \
    $cell_area $scan_area $macro_area $taps $tap_area]
puts [format "core: %.3f x %.3f um at %.1f%%" $core_width $core_height [expr {100.0 * $fill}]]

# The outline is frozen, so a netlist that no longer fits it at the
# starting utilization stops the flow here rather than moving the die.
if {abs($fill - $utilization) > $utilization_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen core, outside %.0f%% +- %.0f points" \
        [expr {100.0 * $fill}] [expr {100.0 * $utilization}] [expr {100.0 * $utilization_tolerance}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Macros, taps, power grid, pins, clock cells
# ============================================================================

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/taps.tcl
source [file dirname [info script]]/power_grid.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/clock_cells.tcl

# ============================================================================
# Scan flops
# ============================================================================

source [file dirname [info script]]/scan_swap.tcl

# ============================================================================
# Results
# ============================================================================

set output $::env(DMX_OUTPUT)
file mkdir $output
write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def
write_verilog $output/marietta_dmx.v
