# ============================================================================
# pins.tcl : pins in the order of the pin plan, on the new outline
# ============================================================================

# flow/pin_plan.tsv holds every signal pin of the release 1.5 abstract, which
# equals that of release 1.1. The top keeps each pin's name, side, layer and
# order along its side, so the plan gives the order and the floorplan gives
# the places. Each side's pins keep their spacing where the side's region
# holds them and are pressed together evenly where it does not, never closer
# than two tracks.
set plan [open [file join [file dirname [info script]] pin_plan.tsv]]
set planned {}
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    dict set planned $name [list $layer $x0 $y0 $x1 $y1]
}
close $plan

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
foreach name $ports {
    if {![dict exists $planned $name]} { error "port $name has no place in the pin plan" }
}
foreach name [dict keys $planned] {
    if {$name ni $ports} { error "pin plan names $name, which is no port" }
}

# ============================================================================
# Sides of the plan
# ============================================================================

set plan_die_x1 0.0
set plan_die_y1 0.0
dict for {name shape} $planned {
    lassign $shape layer x0 y0 x1 y1
    set plan_die_x1 [expr {max($plan_die_x1, $x1)}]
    set plan_die_y1 [expr {max($plan_die_y1, $y1)}]
}

# Side, and the coordinate along it, of each planned pin
foreach side {west east south north} { set along($side) {} }
dict for {name shape} $planned {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 < 0.001} {
        lappend along(west) [list $name [expr {($y0 + $y1) / 2.0}]]
    } elseif {abs($x1 - $plan_die_x1) < 0.001} {
        lappend along(east) [list $name [expr {($y0 + $y1) / 2.0}]]
    } elseif {$y0 < 0.001} {
        lappend along(south) [list $name [expr {($x0 + $x1) / 2.0}]]
    } else {
        lappend along(north) [list $name [expr {($x0 + $x1) / 2.0}]]
    }
}
foreach side {west east south north} {
    set along($side) [lsort -real -index 1 $along($side)]
}

# ============================================================================
# Regions of the new outline
# ============================================================================

# East and west pins stand in the middle band, 8 um clear of either macro
# row. The AHB-Lite pins stand in the north gap inside the halos of its
# macros. Reset and test pins stay within 20 um of the centre line, where
# clk_core is.
set pin_clearance 8.0
set south_top  $core_y0
set north_foot $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs([$box yMin] / double($dbu) - $core_y0) < 0.001} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_foot [expr {min($north_foot, [$box yMin] / double($dbu))}]
    }
}
set band_low  [expr {$south_top + $pin_clearance}]
set band_high [expr {$north_foot - $pin_clearance}]
set die_centre [expr {($core_x0 + $core_x1) / 2.0}]

set track_pitch  0.048
set track_offset 0.012
set pin_pitch    [expr {2 * $track_pitch}]

proc on_track {value} {
    global track_pitch track_offset
    expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}
}

# Places a side's pins from low to high in the region. Where the side fits,
# the plan's spacing stays about the anchor. Where it does not, every gap of
# the plan is scaled down by one factor, but never below the pin pitch, and
# the side is centred in the region.
proc side_length {gaps scale} {
    global pin_pitch track_pitch
    set length 0.0
    foreach gap $gaps {
        set length [expr {$length + max($pin_pitch, round($gap * $scale / $track_pitch) * $track_pitch)}]
    }
    return $length
}

proc spread_pins {pins low high anchor_plan anchor_new} {
    global pin_pitch track_pitch
    set gaps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        lappend gaps [expr {[lindex $pins $index 1] - [lindex $pins [expr {$index - 1}] 1]}]
    }
    set scale 1.0
    set start [on_track [expr {$anchor_new + [lindex $pins 0 1] - $anchor_plan}]]
    if {[side_length $gaps 1.0] > $high - $low} {
        set lower 0.0
        set upper 1.0
        for {set step 0} {$step < 40} {incr step} {
            set middle [expr {($lower + $upper) / 2.0}]
            if {[side_length $gaps $middle] > $high - $low - $track_pitch} { set upper $middle } else { set lower $middle }
        }
        set scale $lower
        set start [on_track [expr {($low + $high - [side_length $gaps $scale] + $track_pitch) / 2.0}]]
    }
    set places [list [lindex $pins 0 0] $start]
    set place $start
    foreach entry [lrange $pins 1 end] gap $gaps {
        set place [expr {$place + max($pin_pitch, round($gap * $scale / $track_pitch) * $track_pitch)}]
        lappend places [lindex $entry 0] $place
    }
    if {$place > $high + 1e-6 || $start < $low - 1e-6} {
        error [format "pins: a side needs %.3f to %.3f um, outside its region %.3f to %.3f um" \
            $start $place $low $high]
    }
    return $places
}

set clock_plan [lindex [lsearch -inline -index 0 $along(south) clk_core] 1]
set places [dict create]
set places [dict merge $places [spread_pins $along(west) $band_low $band_high [lindex $along(west) 0 1] [lindex $along(west) 0 1]]]
set places [dict merge $places [spread_pins $along(east) $band_low $band_high [lindex $along(east) 0 1] $band_low]]
set places [dict merge $places [spread_pins $along(south) [expr {$die_centre - 20.0}] [expr {$die_centre + 20.0}] \
    $clock_plan $die_centre]]
set places [dict merge $places [spread_pins $along(north) [expr {$north_gap_x0 + $halo}] [expr {$north_gap_x1 - $halo}] \
    [expr {([lindex $along(north) 0 1] + [lindex $along(north) end 1]) / 2.0}] \
    [expr {($north_gap_x0 + $north_gap_x1) / 2.0}]]]

# ============================================================================
# Placement
# ============================================================================

set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
foreach side {west east south north} {
    foreach entry $along($side) {
        set name [lindex $entry 0]
        lassign [dict get $planned $name] layer x0 y0 x1 y1
        set place [dict get $places $name]
        switch $side {
            west  { set location [list [expr {($x1 - $x0) / 2.0}] $place] }
            east  { set location [list [expr {$die_x1 - ($x1 - $x0) / 2.0}] $place] }
            south { set location [list $place [expr {($y1 - $y0) / 2.0}]] }
            north { set location [list $place [expr {$die_y1 - ($y1 - $y0) / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    }
}
