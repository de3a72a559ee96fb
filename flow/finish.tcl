# ============================================================================
# finish.tcl : fill, metal checks, final views, extracted timing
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

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction refuses a layout with shorts, which the checks above have
# already counted. The timer takes the extracted values only through the
# SPEF file, which is therefore read back. The port budgets count from the
# register nearest the mean clock arrival, chosen as the constraints are
# read, so they are read again on the extracted wires, as sign-off reads
# them.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "finish: no extraction ($message)"
    lappend failures "no extraction"
} else {
    write_spef $output/marietta_dmx.spef
    read_spef $output/marietta_dmx.spef
    read_constraints
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set kind [expr {[string match *slow $scene] ? "max" : "min"}]
        report_checks -scenes $scene -path_delay $kind -format slack_only > $reports/slack_$scene.rpt
        report_checks -scenes $scene -path_delay $kind -group_path_count 5 \
            -fields {fanout capacitance slew} -digits 1 > $reports/paths_$scene.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

if {[llength $failures]} {
    error "finish: [join $failures {, }]"
}
