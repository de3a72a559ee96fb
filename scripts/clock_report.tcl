# ============================================================================
# clock_report.tcl : insertion delay, skew and crossing mismatch
# ============================================================================

# Run in OpenSTA, one corner per session:
#   DMX_CORNER=slow|fast DMX_NETLIST=.. DMX_SPEF=.. DMX_SDC=.. sta -no_init -exit clock_report.tcl
# Prints one table and exits with 1 on a miss or when it cannot run.

# Targets of the specification, in ps
set insertion_target [dict create clk_core 350.0 clk_div2 420.0 clk_div4 420.0]
set skew_limit      80.0
set mismatch_limit  50.0
set slew_limit      60.0
set related_clocks  {clk_core clk_div2 clk_div4}
set clocks          {clk_core clk_div2 clk_div4 hclk}

proc fail {message} {
    puts "clock_report: $message"
    exit 1
}

foreach name {DMX_CORNER DMX_NETLIST DMX_SPEF DMX_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {DMX_NETLIST DMX_SPEF DMX_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set corner $::env(DMX_CORNER)
switch -- $corner {
    slow    { set process SS }
    fast    { set process FF }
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

# The trees are measured as built, so the OCV derates of the constraints
# are taken off. Arrivals count from the clk_core port, the divided clocks'
# source latency through the divider gates included.
unset_timing_derate

# ============================================================================
# Arrivals per domain
# ============================================================================

# The core clock also reaches the divided registers through the divider
# gates, so a register belongs to the divided clock when it has one.
set divided_pins {}
foreach clock $clocks {
    set pins_of($clock) [all_registers -clock [get_clocks $clock] -clock_pins -rise_clock [get_clocks $clock]]
    if {$clock in {clk_div2 clk_div4}} {
        foreach pin $pins_of($clock) { dict set divided_pins [get_full_name $pin] 1 }
    }
}
set core_pins {}
foreach pin $pins_of(clk_core) {
    if {![dict exists $divided_pins [get_full_name $pin]]} { lappend core_pins $pin }
}
set pins_of(clk_core) $core_pins

set misses 0
puts ""
puts "Clock trees at the $corner corner ($process), extracted parasitics, in ps"
puts ""
puts [format "%-10s %9s %9s %9s %9s %9s %9s  %s" domain registers earliest latest mean skew target result]

foreach clock $clocks {
    set pins $pins_of($clock)
    if {![llength $pins]} { fail "no register is clocked by $clock" }
    set earliest inf
    set latest  -inf
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        dict set arrival_of $clock [file dirname [get_full_name $pin]] $arrival
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
        set sum [expr {$sum + $arrival}]
    }
    set skew [expr {$latest - $earliest}]
    set result pass
    set target -
    if {$skew > $skew_limit} { set result "FAIL skew" }
    if {[dict exists $insertion_target $clock]} {
        set target [format %.0f [dict get $insertion_target $clock]]
        if {$latest > [dict get $insertion_target $clock]} { set result "FAIL insertion" }
    }
    if {$result ne "pass"} { incr misses }
    puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9s  %s" $clock [llength $pins] \
        $earliest $latest [expr {$sum / [llength $pins]}] $skew $target $result]
}

# ============================================================================
# Clock slew
# ============================================================================

# Sign-off holds the clock slew at the register clock pins at TT. The same
# limit is held here at SS and FF, at the macro clock pins behind their own
# gates, and at the other macro pins (the IFFT lines), which hang on a
# branch buffer with at most one other macro pin. Sign-off's electrical
# check holds those only to their view's limit of 227 ps.
proc macro_pin_kind {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells [file dirname [get_full_name $driver]]]
        if {[string match ICG* [get_property $cell ref_name]]} { return "gated macro" }
    }
    return "other macro"
}

foreach kind {register "gated macro" "other macro"} {
    set worst_slew($kind) 0.0
    set worst_slew_pin($kind) ""
    set slew_pins($kind) 0
}
# The timer lists no write clock of a register file among its register
# clock pins, so the macro pins are taken from the macros themselves.
set slew_pins_all {}
foreach clock $clocks {
    foreach pin $pins_of($clock) {
        set cell [get_cells [file dirname [get_full_name $pin]]]
        if {![regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} { lappend slew_pins_all $pin }
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} { lappend slew_pins_all $pin }
    }
}
foreach pin $slew_pins_all {
    set cell [get_cells [file dirname [get_full_name $pin]]]
    set kind [expr {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]] ? [macro_pin_kind $pin] : "register"}]
    set slew [get_property $pin slew_max]
    incr slew_pins($kind)
    if {$slew > $worst_slew($kind)} {
        set worst_slew($kind) $slew
        set worst_slew_pin($kind) [get_full_name $pin]
    }
}
puts ""
foreach kind {register "gated macro" "other macro"} {
    set result pass
    if {$worst_slew($kind) > $slew_limit} {
        set result FAIL
        incr misses
    }
    puts [format "clock slew: worst %.1f ps of %d %s clock pins, limit %.0f ps, %s" \
        $worst_slew($kind) $slew_pins($kind) $kind $slew_limit $result]
    puts "    worst: $worst_slew_pin($kind)"
}

# ============================================================================
# Crossings
# ============================================================================

# Every register that captures from another related clock is compared with
# each register of that clock in its fan-in cone.
puts ""
puts [format "%-22s %9s %9s %9s %9s  %s" crossing endpoints launches mismatch limit result]
puts "(macro clock gate enables count at the gate's clock pin, root gate enables are listed, scan inputs left out)"

# A gate in a macro clock path sits beside its macro, so its enable is held
# to the limit like a register. A gate at the root of a tree captures its
# enable a tree depth ahead of the leaves by construction, so its mismatch
# is listed and its setup is left to the timer. A root gate clocked later
# than a launching register by more than the limit fails, since hold is
# exposed on that side.
proc gates_macro {gate} {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"] {
        set cell [get_cells [file dirname [get_full_name $pin]]]
        if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} { return 1 }
    }
    return 0
}

foreach launch $related_clocks {
    foreach capture $related_clocks {
        if {$launch eq $capture} continue
        # The path objects do not outlive the next timing query, so their
        # pins are taken out first.
        set endpoints {}
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            lappend endpoints [list [get_property $path_end endpoint] [get_property $path_end endpoint_clock_pin]]
        }
        set worst 0.0
        set worst_pair ""
        set pairs 0
        set measured 0
        set gates 0
        set root_gates 0
        set root_worst 0.0
        set root_worst_pair ""
        set root_late 0.0
        set ports 0
        set unmeasured 0
        foreach endpoint $endpoints {
            lassign $endpoint data_pin clock_pin

            # A clock gate's enable is captured at the gate's own clock pin,
            # which is ahead of the registers and macros that it clocks.
            set end [file dirname [get_full_name $clock_pin]]
            if {[dict exists $arrival_of $capture $end]} {
                set capture_arrival [dict get $arrival_of $capture $end]
            } elseif {[string match ICG* [get_property [get_cells $end] ref_name]]} {
                set capture_arrival [get_property $clock_pin arrival_max_rise]
                if {![gates_macro $end]} {
                    incr root_gates
                    foreach cell [get_fanin -to $data_pin -flat -startpoints_only -only_cells] {
                        set start [get_full_name $cell]
                        if {![dict exists $arrival_of $launch $start]} continue
                        set mismatch [expr {abs([dict get $arrival_of $launch $start] - $capture_arrival)}]
                        set root_late [expr {max($root_late, $capture_arrival - [dict get $arrival_of $launch $start])}]
                        if {$mismatch > $root_worst} {
                            set root_worst $mismatch
                            set root_worst_pair [format "%s (%.1f) -> %s (%.1f)" $start \
                                [dict get $arrival_of $launch $start] $end $capture_arrival]
                        }
                    }
                    continue
                }
                incr gates
            } else {
                if {$unmeasured < 5} { puts "    no $capture arrival at $end" }
                incr unmeasured
                continue
            }
            set launches 0
            foreach cell [get_fanin -to $data_pin -flat -startpoints_only -only_cells] {
                set start [get_full_name $cell]
                if {![dict exists $arrival_of $launch $start]} continue
                incr launches
                set mismatch [expr {abs([dict get $arrival_of $launch $start] - $capture_arrival)}]
                if {$mismatch > $worst} {
                    set worst $mismatch
                    set worst_pair [format "%s (%.1f) -> %s (%.1f)" $start \
                        [dict get $arrival_of $launch $start] $end $capture_arrival]
                }
            }
            # A scan input is timed against the core clock at its port, or
            # from a lock-up latch, and launches from no register.
            if {!$launches} {
                set from_port [expr {[get_property $data_pin lib_pin_name] eq "SI"}]
                foreach pin [get_fanin -to $data_pin -flat -startpoints_only] {
                    if {[string first / [get_full_name $pin]] < 0} { set from_port 1 }
                }
                if {$from_port} {
                    incr ports
                } else {
                    if {$unmeasured < 5} { puts "    no $launch register found ahead of $end" }
                    incr unmeasured
                }
                continue
            }
            incr measured
            incr pairs $launches
        }
        set result pass
        if {!$measured} { set result none }
        if {$worst > $mismatch_limit} { set result FAIL }
        if {$root_late > $mismatch_limit} { set result "FAIL root gate late" }
        if {$unmeasured} { set result "FAIL unmeasured" }
        if {[string match FAIL* $result]} { incr misses }
        puts [format "%-22s %9d %9d %9.1f %9.0f  %s" "$launch -> $capture" $measured \
            $pairs $worst $mismatch_limit $result]
        if {$worst_pair ne ""} { puts "    worst: $worst_pair" }
        if {$gates} { puts "    $gates of the endpoints are macro clock gate enables" }
        if {$root_gates} {
            puts [format "    %d root clock gate enables listed, worst %.1f ps: %s" $root_gates $root_worst $root_worst_pair]
            puts [format "    root gate clock pins at most %.1f ps after a launching register" $root_late]
        }
        if {$ports} { puts "    $ports scan inputs left out" }
        if {$unmeasured} { puts "    $unmeasured endpoints without a measured launch register" }
    }
}

puts ""
if {$misses} {
    puts "clock_report: $misses misses at the $corner corner"
    exit 1
}
puts "clock_report: all targets met at the $corner corner"
exit 0
