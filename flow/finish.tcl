# ============================================================================
# finish.tcl : fill, metal checks and final views
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
source [file dirname [info script]]/scenes.tcl

set block   [ord::get_db_block]
set reports $::env(DMX_REPORTS)
file mkdir $reports

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only, of each threshold flavour, since a gap takes the
# implant of its neighbours. Decap cells placed after routing can break
# spacing to the wires above them.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Metal checks
# ============================================================================

set failures {}

drt::check_drc -output_file $reports/drc.rpt
set markers 0
if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "finish: $markers router markers"
if {$markers} { lappend failures "$markers router markers" }

set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
puts "finish: $antenna_violations antenna violations"
if {$antenna_violations} { lappend failures "$antenna_violations antenna violations" }

# Every signal net with more than one pin needs wire.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "finish: [llength $unrouted] signal nets without wire"
if {[llength $unrouted]} {
    puts "finish: first unrouted nets: [lrange $unrouted 0 9]"
    lappend failures "[llength $unrouted] unrouted nets"
}

# ============================================================================
# Final views
# ============================================================================

# The DEF and database are written before extraction, which drops the
# router's patches. Physical-only cells stay out of the netlist.
set output $::env(DMX_OUTPUT)
file mkdir $output
write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $output/marietta_dmx.v

if {[llength $failures]} {
    error "finish: [join $failures {, }]"
}
