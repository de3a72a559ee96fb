# ============================================================================
# checks.tcl : supply connections and macro legality after placement
# ============================================================================

set block [ord::get_db_block]
set failures 0

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            if {$open_supplies < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
            incr open_supplies
        }
    }
}
puts "check: $open_supplies supply pins unconnected"
if {$open_supplies} { incr failures }

foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        puts "check: grid of $supply is broken ($message)"
        incr failures
    }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: macro $name is [$inst getPlacementStatus]"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "check: macro $name is turned to [$inst getOrient]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name leaves the core"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: macro $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

if {$failures} { error "placement checks: $failures failures" }
