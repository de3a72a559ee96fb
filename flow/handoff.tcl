# ============================================================================
# handoff.tcl : timing model of one case, or the LEF abstract
# ============================================================================

set output $::env(DMX_OUTPUT)
file mkdir $output

set_thread_count $::env(DMX_THREADS)

# ============================================================================
# Abstract
# ============================================================================

# The shapes of the macros, the grid and the wiring become obstructions,
# grown until neighbours merge.
if {[info exists ::env(DMX_LEF)]} {
    read_db $::env(DMX_INPUT)/marietta_dmx.odb
    write_abstract_lef $output/marietta_dmx.lef
    puts "handoff: wrote $output/marietta_dmx.lef"
    exit
}

# ============================================================================
# Netlist, libraries and parasitics
# ============================================================================

set mode   $::env(DMX_MODE)
set corner [string tolower $::env(DMX_CORNER)]

# Only this corner's libraries are read. A second corner in the session
# would give every model the slow corner's clock-to-output.
set channel [open $::env(DMX_LIBRARIES)]
foreach library [split [string trim [read $channel]] \n] {
    read_liberty $library
}
close $channel

read_verilog $::env(DMX_NETLIST)
link_design marietta_dmx
read_spef $::env(DMX_SPEF)

# Gates are timed as the sign-off timer times them, or the input checks of
# the model drift from the netlist's.
source $::env(DMX_MODEL_TIMING)

# ============================================================================
# Constraints
# ============================================================================

# The model counts an input's driving cell into every arc from that port,
# the clock ports' too, and the top adds its own driver again, so the
# hand-off constraints are read without their set_driving_cell lines.
set channel [open $::env(DMX_SDC)]
set kept {}
set dropped 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $channel
if {$dropped == 0} {
    error "handoff: $::env(DMX_SDC) has no set_driving_cell line to leave out"
}
set undriven $::env(DMX_REPORTS)/marietta_dmx_${mode}_$corner.undriven.sdc
set channel [open $undriven w]
puts $channel [join $kept \n]
close $channel
read_sdc $undriven

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Port wire slews
# ============================================================================

# Without a driving cell each input is a ramp at its port, and the timer adds
# the port wire's own slew to that ramp in full at the first load. The model's
# input tables are built that way, so a long port wire makes them far steeper
# in slew than a driven wire is. The derate step takes that slew out again.
set wires $::env(DMX_REPORTS)/marietta_dmx_${mode}_$corner.wires.tsv
set channel [open $wires w]
puts $channel "# port\tlate_ps\tearly_ps\tloads"
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    set late 0.0
    set early 0.0
    set loads 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin direction] ne "input"} continue
        incr loads
        foreach edge {rise fall} {
            set late  [expr {max($late, [get_property $pin slew_max_$edge])}]
            set early [expr {max($early, [get_property $pin slew_min_$edge])}]
        }
    }
    puts $channel [format "%s\t%.3f\t%.3f\t%d" $port $late $early $loads]
}
close $channel

# ============================================================================
# Model
# ============================================================================

# The derates of the constraints stay in the model's arcs.
set liberty $output/marietta_dmx_${mode}_$corner.lib
write_timing_model -library_name marietta_dmx_${mode}_$corner -cell_name marietta_dmx $liberty
puts "handoff: wrote $liberty"
