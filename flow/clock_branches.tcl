# ============================================================================
# clock_branches.tcl : aims and sizes of the macro and port clock branches
# ============================================================================

set balance_scenes {func_slow func_fast}

# Late arrival of the rising clock edge at a pin in one scene. A divided
# register also sees clk_core through the divider gates, so the divided
# clock is taken where the pin has one. Pins of no related clock give {}.
proc clock_arrival {pin_name scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [get_pins $pin_name]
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
    return {}
}

# ============================================================================
# Size steps
# ============================================================================

# A branch's arrival moves by the change in channel wire, at 0.10 ps/um at
# SS and 0.06 ps/um at FF, and by the size of its two buffers. The buffer at
# the pins steps the delay by a few picoseconds. The feed buffer drives the
# channel wire, and a smaller one adds delay in steps that the buffer at the
# pins cannot reach.
set wire_slope [dict create func_slow 0.10 func_fast 0.06]
set pin_sizes [dict create \
    BUFx24_ASAP7_75t_L  {0.0  0.0} \
    BUFx16f_ASAP7_75t_L {3.0  2.0} \
    BUFx12f_ASAP7_75t_L {6.0  4.0} \
    BUFx8_ASAP7_75t_L   {10.0 6.0} \
    BUFx6f_ASAP7_75t_L  {14.0 8.0}]
set feed_sizes [dict create \
    BUFx16f_ASAP7_75t_L {0.0  0.0} \
    BUFx12f_ASAP7_75t_L {4.0  3.0} \
    BUFx8_ASAP7_75t_L   {9.0  5.0} \
    BUFx6f_ASAP7_75t_L  {14.0 8.0} \
    BUFx4f_ASAP7_75t_L  {22.0 12.0}]

# ============================================================================
# Branch aims
# ============================================================================

# The tree stage writes each branch's aim onto its pin buffer: the partner
# registers' clock pins (or "core" for every clk_core register off the port
# branches), whether it aims at their middle or their mean, the sizes its
# pin buffer may take, and an offset from that aim in each scene.
proc branch_property {inst name} {
    set property [odb::dbStringProperty_find $inst $name]
    if {$property eq "NULL"} { error "clock branch [$inst getName] has no $name" }
    $property getValue
}

proc set_branch_property {inst name value} {
    set property [odb::dbStringProperty_find $inst $name]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $inst $name $value
    } else {
        $property setValue $value
    }
}

proc core_register_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match port_clock_* [$net getName]]} continue
        lappend pins $name
    }
    if {![llength $pins]} { error "no clk_core register to aim the port branches at" }
    return $pins
}

# Aim of a branch in one scene
proc branch_target {buffer scene} {
    set partners [branch_property $buffer branch_partners]
    if {$partners eq "core"} {
        if {![info exists ::core_pins]} { set ::core_pins [core_register_pins] }
        set partners $::core_pins
    }
    set arrivals [lmap pin $partners { clock_arrival $pin $scene }]
    if {[branch_property $buffer branch_aim] eq "mean"} {
        set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    } else {
        set target [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    }
    expr {$target + [dict get [branch_property $buffer branch_offset] $scene]}
}

# Arrival of a branch: at its pins, or midway between a gate's clock pin and
# the macro pin behind it
proc branch_arrival {buffer scene} {
    set entry [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { set entry $iterm; break }
    }
    set inst [$entry getInst]
    set entry_pin "[$inst getName]/[[$entry getMTerm] getName]"
    set arrival [clock_arrival $entry_pin $scene]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set arrival [expr {($arrival + [clock_arrival $macro_pin $scene]) / 2.0}]
            break
        }
    }
    return $arrival
}

# ============================================================================
# Feeds
# ============================================================================

# Feeds are sought up to 250 um away, because the macros in the die's
# corners lie 240 um from the tree nets whose arrival suits them, and with
# 200 um one corner group had only the root and a late net to choose from.
set feed_reach 250.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks from a net through the tree buffers and returns every net on the way.
proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(macro|port)_clock_} [$inst getName]]} continue
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $nets
}

# Feed candidates of a branch: tree nets below its root net whose driver lies
# within reach of the branch's pin buffer at X Y (database units)
proc feed_candidates {root x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates {}
    foreach net [tree_nets [$block findNet $root]] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $::feed_reach} continue
        lappend candidates [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $distance]
    }
    return $candidates
}

# Moves a branch's feed buffer onto a tree net, beside the net's driver.
proc attach_feed {buffer net} {
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch $held
}

# ============================================================================
# Balance
# ============================================================================

# Brings each branch to its aim at SS and FF. REFRESH is the command that
# brings the parasitics up to date before each round. A candidate's arrival
# is its feed driver's arrival plus the branch delay, measured on the present
# feed and moved by the steps above. With MOVES a feed may go to another tree
# net below the branch's root, else only the two buffers are resized. Each
# branch keeps its least error seen. With ONE_SHOT the changes of the first
# round stand unmeasured, for parasitics that the changed buffers' pins
# would leave open. Returns the number of branches changed.
proc balance_branches {rounds refresh moves {one_shot 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(macro|port)_clock_buffer_\d+$} [$inst getName]]} { lappend buffers $inst }
    }
    set feed_of [dict create]
    set start [dict create]
    foreach buffer $buffers {
        set feed [$block findInst [string map {_buffer_ _feed_} [$buffer getName]]]
        if {$feed eq "NULL"} { error "clock branch [$buffer getName] has no feed buffer" }
        dict set feed_of [$buffer getName] $feed
        dict set start [$buffer getName] [list [[$feed findITerm A] getNet] \
            [[$buffer getMaster] getName] [[$feed getMaster] getName]]
    }

    set best [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
        {*}$refresh
        unset -nocomplain ::core_pins
        set worst 0.0
        set changes 0
        foreach buffer $buffers {
            set name [$buffer getName]
            set feed [dict get $feed_of $name]
            set pin_size [[$buffer getMaster] getName]
            set feed_size [[$feed getMaster] getName]
            set feed_net [[$feed findITerm A] getNet]
            set feed_driver [driver_of $feed_net]
            set feed_pin "[[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]"
            lassign [$feed_driver getAvgXY] found feed_x feed_y
            lassign [$buffer getLocation] x y
            set wire [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]

            set targets [dict create]
            set branch_delays [dict create]
            set error 0.0
            foreach scene $::balance_scenes {
                set arrival [branch_arrival $buffer $scene]
                set target [branch_target $buffer $scene]
                dict set targets $scene $target
                dict set branch_delays $scene [expr {$arrival - [clock_arrival $feed_pin $scene] \
                    - [dict get $::wire_slope $scene] * $wire}]
                set error [expr {max($error, abs($arrival - $target))}]
            }
            if {$one_shot} { puts [format "clock branches: %s error %.1f ps" $name $error] }
            if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
                dict set best $name [list $error $feed_net $pin_size $feed_size]
            }
            set worst [expr {max($worst, $error)}]
            if {$round == $rounds || $error <= 4.0} continue

            if {$moves} {
                set candidates [feed_candidates [branch_property $buffer branch_root] $x $y]
            } else {
                set candidates [list [list $feed_net $feed_pin $wire]]
            }
            set choice [list $error $feed_net $pin_size $feed_size]
            foreach candidate $candidates {
                lassign $candidate net driver_pin distance
                set driver_arrival [dict create]
                foreach scene $::balance_scenes {
                    dict set driver_arrival $scene [clock_arrival $driver_pin $scene]
                }
                dict for {size steps} $::pin_sizes {
                    if {$size ni [branch_property $buffer branch_sizes]} continue
                    dict for {feed_choice feed_steps} $::feed_sizes {
                        set score 0.0
                        foreach scene $::balance_scenes step $steps present [dict get $::pin_sizes $pin_size] \
                                feed_step $feed_steps feed_present [dict get $::feed_sizes $feed_size] {
                            set predicted [expr {[dict get $driver_arrival $scene] + [dict get $branch_delays $scene] \
                                + [dict get $::wire_slope $scene] * $distance + $step - $present \
                                + $feed_step - $feed_present}]
                            set score [expr {max($score, abs($predicted - [dict get $targets $scene]))}]
                        }
                        if {$score < [lindex $choice 0] - 1.0} { set choice [list $score $net $size $feed_choice] }
                    }
                }
            }
            lassign $choice score net size feed_choice
            if {$net ne $feed_net} { attach_feed $feed $net }
            if {$size ne $pin_size} { resize_branch_buffer $buffer $size }
            if {$feed_choice ne $feed_size} { resize_branch_buffer $feed $feed_choice }
            if {$net ne $feed_net || $size ne $pin_size || $feed_choice ne $feed_size} { incr changes }
        }
        puts [format "clock branches: round %d, worst error %.1f ps, %d branches changed" $round $worst $changes]
        if {$one_shot} { return $changes }
        if {!$changes} break
    }

    set worst 0.0
    set changed 0
    foreach buffer $buffers {
        set name [$buffer getName]
        set feed [dict get $feed_of $name]
        lassign [dict get $best $name] error net size feed_size
        if {[dict get $start $name] ne [list $net $size $feed_size]} { incr changed }
        if {[[$feed findITerm A] getNet] ne $net} { attach_feed $feed $net }
        if {[[$buffer getMaster] getName] ne $size} { resize_branch_buffer $buffer $size }
        if {[[$feed getMaster] getName] ne $feed_size} { resize_branch_buffer $feed $feed_size }
        set worst [expr {max($worst, $error)}]
        puts [format "clock branches: %s on %s, %s and feed %s, error %.1f ps" $name [$net getName] $size $feed_size $error]
    }
    puts [format "clock branches: worst error %.1f ps, %d branches changed" $worst $changed]
    return $changed
}

# The branch buffers are held against repair, so a resize lifts the hold.
proc resize_branch_buffer {inst master_name} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch $held
}
