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

# Every net on a cell that was added, removed, resized or moved since the
# snapshot loses its old wire, so that the router builds it afresh from the
# new guides. A session of incremental global routing must be open.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc route_changes {before drc_report} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            dict unset before $name
            continue
        }
        foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
        if {[dict exists $before $name]} {
            foreach {pin net} [lindex [dict get $before $name] 2] { dict set touched $net 1 }
            dict unset before $name
        }
    }
    dict for {name state} $before {
        foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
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

    detailed_route \
        -output_drc $drc_report \
        -droute_end_iter 64 \
        -verbose 1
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

# Detailed routes moved the branches by up to 14 ps from their global-route
# estimate, which took a symbol-buffer gate 46 ps ahead of its enable's
# register. Their buffers are resized once more on extracted parasitics.
# A resized buffer leaves its nets open until they are routed again, so
# each round chooses its sizes at once, routes the touched nets and
# extracts anew. On the first 1.6 layouts one round left a band 3 macro
# branch, fed by the weakest sizes, 22 ps late at SS and on time at FF.
set trim_rounds 2
set trimmed 0
if {$extracted} {
    source [file dirname [info script]]/clock_branches.tcl
    for {set round 1} {$round <= $trim_rounds} {incr round} {
        set round_start [cell_states]
        global_route -start_incremental
        set changed [balance_branches 1 [list extract $reports/trim.spef] 0 1]
        if {!$changed} {
            global_route -end_incremental
            break
        }
        detailed_placement
        check_placement
        route_changes $round_start $reports/trim_drc_$round.rpt
        incr trimmed $changed
    }
    extract $reports/trimmed.spef
    lassign [worst_slacks] setup_slack hold_slack
}

set before [cell_states]

# A routed database that meets timing, with its branches in place, passes
# through unchanged.
if {$extracted && ($setup_slack < 0.0 || $hold_slack < 0.0)} {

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

    route_changes $before $reports/eco_drc.rpt
} elseif {$extracted} {
    puts "eco: nothing to repair"
}

# ============================================================================
# Converter-input window
# ============================================================================

# At 1.25 GHz a converter input keeps about 12 ps at SS between its setup
# and its hold, less than the 25 ps of one hold buffer there, so the repair
# above may leave hold short at SS with setup to spare. The first cell on
# each input takes the buffer size and threshold voltage that leave the
# most of setup at SS and hold at SS and FF, on extracted wires.
set window_inputs {dac_strobe[0] dac_strobe[1] dac_level[*]}
set window_masters {
    BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx4_ASAP7_75t_R  BUFx4f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L  BUFx4f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
}

proc window_slack {port} {
    set worst 1e9
    foreach {scene kind} {func_slow max func_slow min func_fast min} {
        set path [find_timing_paths -from [get_ports $port] -scenes $scene -path_delay $kind]
        if {$path eq ""} { error "eco: no $kind path from $port in $scene" }
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

if {$extracted} {
    extract $reports/window.spef
    read_constraints
    set window_before [cell_states]
    set swapped 0
    global_route -start_incremental
    foreach port [get_ports $window_inputs] {
        set name [get_full_name $port]
        set loads [lmap iterm [[$block findNet $name] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { error "eco: $name drives [llength $loads] pins, not one buffer" }
        set cell [[lindex $loads 0] getInst]
        set present [[$cell getMaster] getName]
        if {![string match BUF* $present]} { error "eco: $name drives $present, not a buffer" }
        set best [list [window_slack $name] $present]
        foreach master_name $window_masters {
            $cell swapMaster [[ord::get_db] findMaster $master_name]
            set slack [window_slack $name]
            if {$slack > [lindex $best 0] + 0.5} { set best [list $slack $master_name] }
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        if {[lindex $best 1] ne $present} { incr swapped }
        puts [format "eco: %s through %s, %s to %s, window slack %.1f ps" \
            $name [$cell getName] $present [lindex $best 1] [lindex $best 0]]
    }
    if {$swapped} {
        detailed_placement
        check_placement
        route_changes $window_before $reports/window_drc.rpt
    } else {
        global_route -end_incremental
    }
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
