# ============================================================================
# window_table.tcl : converter-input slack for each choice of path cells
# ============================================================================

proc fail {message} {
    puts "window_table: $message"
    exit 1
}

foreach name {DMX_CORNER DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC DMX_PORTS DMX_TABLE DMX_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# ============================================================================
# Design at one corner
# ============================================================================

# As sign-off times it: the parasitics are read before the constraints and
# again after them, since a load set later is timed wrongly until then.
set channel [open $::env(DMX_LIBRARIES)]
set libraries [split [string trim [read $channel]] \n]
close $channel
sta::set_thread_count $::env(DMX_THREADS)
if {[catch {
    foreach library $libraries { read_liberty $library }
    read_verilog $::env(DMX_NETLIST)
    link_design marietta_dmx
    read_spef $::env(DMX_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(DMX_SDC)
    read_spef $::env(DMX_SPEF)
} message]} { fail "cannot load the design ($message)" }

# A search from a port as the session's first query had not ended after
# ten minutes. After a full update it takes a fraction of a second.
report_worst_slack -max

# ============================================================================
# Candidate cells
# ============================================================================

# Each cell between a port and its register may take another drive or
# threshold voltage of its own function. Sizes are kept small, because the
# cells drive one short wire each.
set families {
    BUF  {2 3 4 4f}
    AND2 {2 4 6}
    OR2  {2 4 6}
}
set flavours {R L SL}

set lib_cells {}
foreach cell [get_lib_cells */*] { dict set lib_cells [get_name $cell] $cell }

proc candidates {master} {
    if {![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> family]} { return [list $master] }
    if {![dict exists $::families $family]} { return [list $master] }
    set found {}
    foreach size [dict get $::families $family] {
        foreach flavour $::flavours {
            set name ${family}x${size}_ASAP7_75t_$flavour
            if {[dict exists $::lib_cells $name]} { lappend found $name }
        }
    }
    if {$master ni $found} { lappend found $master }
    return $found
}

# The register's data pin carries the worst slack of every path into it,
# which the timer updates for the changed cells alone.
proc pin_slack {pin kind} {
    set slack [get_property $pin $kind]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "no $kind at [get_full_name $pin]" }
    return $slack
}

# ============================================================================
# Table
# ============================================================================

set table [open $::env(DMX_TABLE).part w]
puts $table [join {corner port cells masters setup_ps hold_ps} \t]
foreach port $::env(DMX_PORTS) {
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
    if {$path eq ""} { fail "no path from $port" }
    set end_pin [$path pin]
    set end_instance [get_full_name [$end_pin instance]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set instance [get_full_name [$pin instance]]
        if {$instance eq $end_instance || $instance in $cells} continue
        lappend cells $instance
    }
    if {![llength $cells]} { fail "$port reaches its register through no cell" }

    set originals [lmap cell $cells { get_property [get_cells $cell] ref_name }]
    set choices [lmap master $originals { candidates $master }]
    set counts [lmap choice $choices { llength $choice }]
    set index [lrepeat [llength $cells] 0]
    set present $originals
    set rows 0
    while 1 {
        set masters [lmap choice $choices position $index { lindex $choice $position }]
        foreach cell $cells master $masters current $present {
            if {$master ne $current} { replace_cell [get_cells $cell] [dict get $lib_cells $master] }
        }
        set present $masters
        puts $table [join [list $::env(DMX_CORNER) $port [join $cells ,] [join $masters ,] \
                               [format %.2f [pin_slack $end_pin slack_max]] [format %.2f [pin_slack $end_pin slack_min]]] \t]
        incr rows

        # Next choice, the last cell first
        set position [expr {[llength $cells] - 1}]
        while {$position >= 0} {
            lset index $position [expr {[lindex $index $position] + 1}]
            if {[lindex $index $position] < [lindex $counts $position]} break
            lset index $position 0
            incr position -1
        }
        if {$position < 0} break
    }
    foreach cell $cells master $originals current $present {
        if {$master ne $current} { replace_cell [get_cells $cell] [dict get $lib_cells $master] }
    }
    puts "window_table: $port through [join $cells {, }] ([join $originals {, }]), $rows choices"
}
close $table
file rename -force $::env(DMX_TABLE).part $::env(DMX_TABLE)
