# ============================================================================
# branch_table.tcl : macro clock branch arrival for each buffer size
# ============================================================================

proc fail {message} {
    puts "branch_table: $message"
    exit 1
}

foreach name {DMX_CORNER DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC DMX_BRANCHES DMX_TABLE DMX_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC DMX_BRANCHES} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# ============================================================================
# Design at one corner
# ============================================================================

# As sign-off times it, with the parasitics read before the constraints and
# again after them. Arrivals are taken without derates, as the clock report
# takes them.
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
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
} message]} { fail "cannot load the design ($message)" }

report_worst_slack -max

# Late arrival of the rising edge of a related clock at a pin, the divided
# clock where the pin has one
proc arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { fail "no pin $pin_name" }
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && $late ne "---"} {
            dict set found $clock $late
        }
    }
    foreach clock {clk_div4 clk_div2 clk_core} {
        if {[dict exists $found $clock]} { return [dict get $found $clock] }
    }
    fail "no clock arrival at $pin_name"
}

# ============================================================================
# Branches
# ============================================================================

# One line a branch: pin buffer, feed buffer, its entry pin, the macro pin
# behind a gate or "-", aim, offset, pin sizes and feed sizes separated by
# commas, partner clock pins separated by spaces.
set output [open $::env(DMX_TABLE) w]
puts $output "corner\tbuffer\tpin_size\tfeed_size\tarrival\ttarget"
set channel [open $::env(DMX_BRANCHES)]
set rows 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] buffer feed entry macro aim offset pin_sizes feed_sizes partners
    set pin_present  [get_property [get_cells $buffer] ref_name]
    set feed_present [get_property [get_cells $feed] ref_name]
    foreach pin_size [split $pin_sizes ,] {
        foreach feed_size [split $feed_sizes ,] {
            replace_cell $buffer $pin_size
            replace_cell $feed $feed_size
            set arrival [arrival $entry]
            if {$macro ne "-"} { set arrival [expr {($arrival + [arrival $macro]) / 2.0}] }
            set partner_arrivals [lmap pin $partners { arrival $pin }]
            if {$aim eq "mean"} {
                set target [expr {[tcl::mathop::+ {*}$partner_arrivals] / [llength $partner_arrivals]}]
            } else {
                set target [expr {([tcl::mathfunc::min {*}$partner_arrivals] + [tcl::mathfunc::max {*}$partner_arrivals]) / 2.0}]
            }
            set target [expr {$target + $offset}]
            puts $output [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $::env(DMX_CORNER) $buffer $pin_size $feed_size $arrival $target]
            incr rows
        }
    }
    replace_cell $buffer $pin_present
    replace_cell $feed $feed_present
}
close $channel
close $output
if {!$rows} { fail "no branch in $::env(DMX_BRANCHES)" }
puts "branch_table: $rows rows written to $::env(DMX_TABLE)"
