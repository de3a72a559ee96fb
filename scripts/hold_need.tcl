# ============================================================================
# hold_need.tcl : delay of each hold buffer chain on one-corner timing
# ============================================================================

proc fail {message} {
    puts "hold_need: $message"
    exit 1
}

foreach name {DMX_MODE DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC DMX_CHAINS DMX_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC DMX_CHAINS} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

set channel [open $::env(DMX_LIBRARIES)]
set libraries [split [string trim [read $channel]] \n]
close $channel
if {[catch {
    foreach library $libraries { read_liberty $library }
    read_verilog $::env(DMX_NETLIST)
    link_design marietta_dmx
    read_spef $::env(DMX_SPEF)
    set ::clock_tree_built 1
    if {[info exists ::env(DMX_SDC_UNIT)] && $::env(DMX_SDC_UNIT) eq "ns"} {
        set_cmd_units -time ns -capacitance fF
    }
    read_sdc $::env(DMX_SDC)
} message]} { fail "cannot load the design ($message)" }

# ============================================================================
# Chains
# ============================================================================

set channel [open $::env(DMX_CHAINS)]
set header [split [gets $channel] \t]
set chains {}
while {[gets $channel line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] { dict set row $key $value }
    lappend chains $row
}
close $channel
if {![llength $chains]} { fail "no chain in $::env(DMX_CHAINS)" }

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Each chain's buffers, by the instance name
set chain_of [dict create]
foreach row $chains {
    foreach name [split [dict get $row members] ,] { dict set chain_of $name [dict get $row chain] }
}

# The worst path of every endpoint. The delay that a chain adds to it is
# the cell delay of each of its buffers and the wire between two of them.
set worst [dict create]
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000000] {
    set points [get_property $path_end points]
    set added [dict create]
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set here [get_full_name [[lindex $points $index] pin]]
        set next [get_full_name [[lindex $points [expr {$index + 1}]] pin]]
        set here_cell [file dirname $here]
        if {![dict exists $chain_of $here_cell]} continue
        set chain [dict get $chain_of $here_cell]
        set next_cell [file dirname $next]
        if {[string match */Y $here] && !([dict exists $chain_of $next_cell] && [dict get $chain_of $next_cell] eq $chain)} continue
        dict set added $chain [expr {([dict exists $added $chain] ? [dict get $added $chain] : 0.0) \
            + [[lindex $points [expr {$index + 1}]] arrival] - [[lindex $points $index] arrival]}]
    }
    set slack [$path_end slack]
    dict for {chain delay} $added {
        if {![dict exists $worst $chain] || $slack < [lindex [dict get $worst $chain] 0]} {
            dict set worst $chain [list $slack $delay [get_full_name [$path_end pin]]]
        }
    }
}

set table [open $::env(DMX_TABLE) w]
puts $table [join {chain mode class buffers slack chain_delay endpoint} \t]
foreach row $chains {
    set chain [dict get $row chain]
    if {![dict exists $worst $chain]} continue
    lassign [dict get $worst $chain] slack delay endpoint
    puts $table [join [list $chain $::env(DMX_MODE) [dict get $row class] [dict get $row buffers] \
        [ps $slack] [ps $delay] $endpoint] \t]
}
close $table
puts "hold_need: [dict size $worst] of [llength $chains] chains on a worst path in mode $::env(DMX_MODE)"
