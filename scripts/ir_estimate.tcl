# ============================================================================
# ir_estimate.tcl : static supply drop of a placed floorplan
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
set output $::env(DMX_OUTPUT)
file mkdir $output
set supply 0.7

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Layer resistance
# ============================================================================

# The kit gives wire resistance per um at each layer's default width and
# via resistance per cut, both in kohm. The solver takes ohms per square
# and per cut. M8 and M9 have no figure in the kit and take that of M7.
set wire_kohm_per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
                      M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02}
set via_kohm {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02
              V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
set dbu [$block getDbUnitsPerMicron]
dict for {name kohm} $wire_kohm_per_um {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    if {$name in {M8 M9}} { set width [expr {[[$tech findLayer M7] getWidth] / double($dbu)}] }
    $layer setResistance [expr {$kohm * 1000.0 * $width}]
}
dict for {name kohm} $via_kohm {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
}

# ============================================================================
# Instance power
# ============================================================================

# Each cell takes its power on the workload from a table of a signed-off
# layout of the same netlist. Cells the table does not hold (buffers of
# this layout's trees and repair) take the mean of their master, or of all
# standard cells. Macros take the larger of the table and the stated power.
set table [open $::env(DMX_POWER_TABLE)]
gets $table header
set watts [dict create]
set master_sum [dict create]
set master_count [dict create]
set cell_sum 0.0
set cell_count 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set watts $name $total
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    dict incr master_count $master
    if {![dict exists $master_sum $master]} { dict set master_sum $master 0.0 }
    dict set master_sum $master [expr {[dict get $master_sum $master] + $total}]
    set cell_sum [expr {$cell_sum + $total}]
    incr cell_count
}
close $table
set cell_mean [expr {$cell_sum / $cell_count}]

set stated_mw {fakeram_256x64 2.95 fakeregfile_128x64 1.77 fakeregfile_64x64 1.77}
set matched 0
set unmatched 0
set total_power 0.0
set macro_power 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        incr matched
    } elseif {[dict exists $master_count $master]} {
        set power [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
        incr unmatched
    } else {
        set power $cell_mean
        incr unmatched
    }
    if {[dict exists $stated_mw $master]} {
        set power [expr {max($power, [dict get $stated_mw $master] * 1e-3)}]
        set macro_power [expr {$macro_power + $power}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_power [expr {$total_power + $power}]
}
puts [format "ir: %.1f mW in all, %.1f mW in macros, %d cells from the table, %d by their master" \
    [expr {$total_power * 1e3}] [expr {$macro_power * 1e3}] $matched $unmatched]

# ============================================================================
# Drop
# ============================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $output/$net.voltage.csv
}
