# ============================================================================
# eco2_paths.tcl : timing of the paths that the 1.3 ECO made
# ============================================================================

# DMX_CORNER=slow|fast DMX_NETLIST DMX_SPEF DMX_SDC, run by the timer

proc fail {message} {
    puts "eco2_paths: FAIL $message"
    exit 1
}

set corner $::env(DMX_CORNER)
switch -- $corner {
    slow    { set process SS; set check max }
    fast    { set process FF; set check min }
    default { fail "corner $corner is neither slow nor fast" }
}

# ============================================================================
# Design at one corner
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${process}_nldm_220122 SIMPLE_${vt}_${process}_nldm_211120 \
                       AO_${vt}_${process}_nldm_211120 OA_${vt}_${process}_nldm_211120] {
        lappend libraries $lib_dir/asap7sc7p5t_$group.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $lib_dir/$macro.lib
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $::env(DMX_NETLIST)
    link_design marietta_dmx
    set ::clock_tree_built 1
    read_sdc $::env(DMX_SDC)
    read_spef $::env(DMX_SPEF)
} message]} {
    fail "cannot load the design ($message)"
}

# ============================================================================
# Paths through the used spares
# ============================================================================

# The spares are those that the ECO stage listed, so a new mapping needs no
# edit here.
set listing [open $::env(DMX_SPARES_USED)]
gets $listing
set used {}
while {[gets $listing line] >= 0} {
    lassign [split $line \t] spare cluster kind pin net
    if {[lsearch -exact $used $spare] < 0} { lappend used $spare }
}
close $listing
if {![llength $used]} { fail "no used spare listed" }

# Registers that a pin reaches through logic, a few levels deep
foreach cell [all_registers -cells] { set register([get_full_name $cell]) 1 }

proc endpoints_from {pin} {
    set found {}
    set pending [list $pin]
    for {set level 0} {$level < 8 && [llength $pending]} {incr level} {
        set next {}
        foreach driver $pending {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set cell [get_full_name [get_cells -of_objects $load]]
                if {[info exists ::register($cell)]} {
                    lappend found $load
                } else {
                    foreach output [get_pins -quiet $cell/* -filter "direction == output"] { lappend next $output }
                }
            }
        }
        set pending $next
    }
    return $found
}

# Each register input that a used spare drives, and each used spare flop's
# own input, with the worst paths from their three worst startpoints. Paths
# are asked for by endpoint, since a search through a spare's pin did not
# end within 15 minutes on this netlist.
foreach spare $used {
    if {![llength [get_cells -quiet $spare]]} { fail "no instance $spare in the netlist" }
}
set ends {}
foreach spare $used {
    foreach output [get_pins $spare/* -filter "direction == output"] {
        foreach end [endpoints_from $output] { lappend ends [get_full_name $end] }
    }
    if {[info exists register($spare)]} { lappend ends $spare/D }
}
foreach end [lsort -unique $ends] {
    puts "==== to $end, $check at $process"
    report_checks -to [get_pins $end] -path_delay $check -endpoint_path_count 3 -group_path_count 3 \
        -unique_paths_to_endpoint -fields {slew capacitance} -digits 1
}

# Slews and loads at the spares' pins against the library's limits
report_check_types -max_slew -max_capacitance -violators
puts "eco2_paths: done"
