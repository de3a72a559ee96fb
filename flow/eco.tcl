# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
source [file dirname [info script]]/scenes.tcl

set block   [ord::get_db_block]
set reports $::env(DMX_REPORTS)
set output  $::env(DMX_OUTPUT)
file mkdir $reports $output

# ============================================================================
# Extracted timing
# ============================================================================

proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    list [[$inst getMaster] getName] [$inst getLocation] $pins
}

# The timer takes the extracted values only through a SPEF file, so each
# extraction is written and read back.
proc extract {file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
}

# Extraction refuses a layout with shorts. Such a database is passed on
# unchanged, and the metal checks of the next stage fail on it.
set extracted [expr {![catch {extract $reports/before.spef} message]}]
if {$extracted} {
    report_checks -path_delay max -format slack_only > $reports/slack_before.rpt
    report_checks -path_delay min -format slack_only >> $reports/slack_before.rpt
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
} else {
    puts "eco: no extraction ($message), nothing repaired"
}

# ============================================================================
# Clock branch trim
# ============================================================================

foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
}

# Detailed routes moved the branches by up to 14 ps from their global-route
# estimate, which took a symbol-buffer gate 46 ps ahead of its enable's
# register. Their buffers are resized once more on extracted parasitics,
# and the touched nets are routed again below. A resized buffer leaves its
# nets open until then, so the sizes are chosen in one round.
set trimmed 0
if {$extracted} {
    source [file dirname [info script]]/clock_branches.tcl
    set trimmed [balance_branches 1 [list extract $reports/trim.spef] 0 1]
    lassign [worst_slacks] setup_slack hold_slack
}

# A routed database that meets timing, with its branches in place, passes
# through unchanged.
if {$extracted && ($setup_slack < 0.0 || $hold_slack < 0.0 || $trimmed)} {

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    set hold_margin 5.0
    read_constraints $hold_margin

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold  -hold_margin $hold_margin
    detailed_placement
    check_placement

    # ------------------------------------------------------------------------
    # Touched nets
    # ------------------------------------------------------------------------

    # Every net on a cell that was added, removed, resized or moved loses its
    # old wire, so that the router builds it afresh from the new guides.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[info exists before($name)] && $before($name) eq $state} {
            unset before($name)
            continue
        }
        foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
        if {[info exists before($name)]} {
            foreach {pin net} [lindex $before($name) 2] { dict set touched $net 1 }
            unset before($name)
        }
    }
    foreach name [array names before] {
        foreach {pin net} [lindex $before($name) 2] { dict set touched $net 1 }
    }

    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [dict size $touched] nets touched, $destroyed wires taken off"

    global_route -end_incremental

    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------

    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
} elseif {$extracted} {
    puts "eco: nothing to repair"
}

# ============================================================================
# Results
# ============================================================================

write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def

if {$extracted} {
    extract $reports/after.spef
    report_checks -path_delay max -format slack_only > $reports/slack_after.rpt
    report_checks -path_delay min -format slack_only >> $reports/slack_after.rpt
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}
