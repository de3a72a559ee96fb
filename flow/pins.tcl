# ============================================================================
# pins.tcl : pins at the places of the pin plan
# ============================================================================

# The top keeps the floorplan of release 1.1, so every signal pin goes to
# its shape in that release's abstract (flow/pin_plan.tsv). The sides follow
# the interfaces: converter east, payload west, AHB-Lite with its clock and
# reset in the gap of the north macro row, core clock, core reset and test
# ports on the south centre line.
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

dict for {name shape} $planned {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
}
