# ============================================================================
# scan_leaves.tcl : chain order by clock tree leaf, after the tree is built
# ============================================================================

# Links between two tree leaves need hold buffers wherever the capturing
# leaf is the later one, so each piece of a chain is walked again leaf by
# leaf. The first and last flop of a piece stay, which keeps the ports,
# latches, output buffers and the synchronizer rule of scan_stitch.tcl.

set block [ord::get_db_block]

proc scan_element {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return flop }
    if {[string match scan_lockup_* [$inst getName]]} { return latch }
    if {[string match scan_out_buffer_* [$inst getName]]} { return output }
    if {[regexp {^BUF} $master]} { return buffer }
    return other
}

# The scan data pin that a flop's output feeds, through buffers
proc scan_successor {flop} {
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            switch -- [scan_element $iterm] {
                flop   { if {$name eq "SI"} { return $iterm } }
                latch  { if {$name eq "D"} { return $iterm } }
                output { return $iterm }
                buffer { lappend pending [[[$iterm getInst] findITerm Y] getNet] }
            }
        }
    }
    return NULL
}

proc leaf_of {flop} { [[$flop findITerm CLK] getNet] getName }

proc place_of {inst} { $inst getLocation }

proc distance_between {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Visits the flops from a place, each time to the nearest one left.
proc nearest_walk {flops from} {
    set walk {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set distance [distance_between $from [place_of [lindex $flops $index]]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set flop [lindex $flops $best]
        lappend walk $flop
        set from [place_of $flop]
        set flops [lreplace $flops $best $best]
    }
    return $walk
}

proc centre_of_flops {flops} {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [place_of $flop] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Interior flops leaf by leaf: first the leaf of the first flop, then the
# nearest leaf left, and the leaf of the last flop at the end.
proc leaf_order {piece} {
    set first [lindex $piece 0]
    set last [lindex $piece end]
    set groups [dict create]
    foreach flop [lrange $piece 1 end-1] {
        dict lappend groups [leaf_of $flop] $flop
    }
    set order [list $first]
    set from [place_of $first]
    set current [leaf_of $first]
    set final [leaf_of $last]
    while {[dict size $groups]} {
        if {![dict exists $groups $current]} {
            set current ""
            set best_distance -1
            dict for {leaf flops} $groups {
                if {$leaf eq $final && [dict size $groups] > 1} continue
                set distance [distance_between $from [centre_of_flops $flops]]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set current $leaf
                    set best_distance $distance
                }
            }
        }
        set walk [nearest_walk [dict get $groups $current] $from]
        lappend order {*}$walk
        set from [place_of [lindex $walk end]]
        dict unset groups $current
    }
    lappend order $last
}

proc leaf_changes {piece} {
    set changes 0
    for {set index 1} {$index < [llength $piece]} {incr index} {
        if {[leaf_of [lindex $piece $index]] ne [leaf_of [lindex $piece [expr {$index - 1}]]]} { incr changes }
    }
    return $changes
}

# ============================================================================
# Pieces of the chains
# ============================================================================

# A piece starts at a flop whose scan data pin is fed by a port, a latch or
# an inverter, which stays where it is.
set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set next [scan_successor $inst]
    if {$next ne "NULL" && [scan_element $next] eq "flop"} {
        dict set successor [$inst getName] [$next getInst]
    }
}
set followers [dict create]
dict for {name next} $successor {
    dict set followers [$next getName] 1
}
set pieces {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $successor $name] || [dict exists $followers $name]} continue
    set piece [list $inst]
    while {[dict exists $successor [[lindex $piece end] getName]]} {
        lappend piece [dict get $successor [[lindex $piece end] getName]]
        if {[llength $piece] > 100000} { error "scan_leaves: a chain loops at $name" }
    }
    lappend pieces $piece
}

# ============================================================================
# Order by leaf
# ============================================================================

set before 0
set after 0
set stitched 0
set left_nets {}
foreach piece $pieces {
    if {[llength $piece] < 4} {
        set changes [leaf_changes $piece]
        incr before $changes
        incr after $changes
        continue
    }
    incr before [leaf_changes $piece]
    set order [leaf_order $piece]
    incr after [leaf_changes $order]

    # Each scan data pin goes onto the output net of the flop before it.
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set si [[lindex $order $index] findITerm SI]
        set net [[$previous findITerm QN] getNet]
        set old [$si getNet]
        if {$old ne $net} {
            $si disconnect
            $si connect $net
            lappend left_nets $old
            incr stitched
        }
    }
}

# Buffers that fed only a moved scan data pin now drive nothing.
set removed 0
foreach net [lsort -unique $left_nets] {
    while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        set input [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        $driver disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set net $input
    }
}

puts "scan: [llength $pieces] pieces ordered by leaf, leaf changes $before before and $after after,\
    $stitched links moved, $removed buffers removed"
