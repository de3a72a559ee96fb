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
# Clock root and macro branches on sign-off's extraction
# ============================================================================

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}

# The layout as it stands, written to FOLDER and extracted there as sign-off
# extracts it, for timer sessions of their own
proc extracted_views {folder} {
    file mkdir $folder
    write_def $folder/marietta_dmx.def
    write_verilog -remove_cells $::physical_cells $folder/marietta_dmx.v
    set ::env(DMX_DEF) $folder/marietta_dmx.def
    set ::env(DMX_SPEF) $folder/marietta_dmx.spef
    if {[catch { exec {*}$::env(DMX_EXTRACTOR) $::flow_dir/extract.tcl > $folder/extract.log 2>@1 }]} {
        error "eco: extraction failed, see $folder/extract.log"
    }
    set ::env(DMX_NETLIST) $folder/marietta_dmx.v
}

# The clock port's buffer, which carries every tree, and the buffer behind
# the core clock mux, which carries all but the div4 gate. With their LVT
# cells the latest core registers of one layout stood 351.2 ps from the port
# at SS, over the 350 ps insertion limit. Their SLVT cells of the same size
# take about 8 ps off every core arrival and 4 ps off those of clk_div4,
# and need no new wires.
proc buffer_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc root_buffers {} {
    set block [ord::get_db_block]
    set mux [$block findInst u_core_mux.u_mux]
    if {$mux eq "NULL"} { error "eco: no core clock mux u_core_mux.u_mux" }
    set port_buffers [buffer_loads [[$block findBTerm clk_core] getNet]]
    set mux_buffers [buffer_loads [[$mux findITerm Y] getNet]]
    if {[llength $port_buffers] != 1 || [llength $mux_buffers] != 1} {
        error "eco: the clk_core port and the core clock mux do not drive one clock buffer each"
    }
    concat $port_buffers $mux_buffers
}

# The branch trim above reads the router's extraction in one session of
# both corners, and its last round stands unmeasured. On one layout it left
# the band 3 branch of two macros 20.5 ps late at SS, their clock 44.3 ps
# behind the registers that launch into them, against the 40 ps aim. Each
# macro branch is therefore timed again for every size of its two buffers,
# in a timer session a corner at SS and FF on parasitics extracted as
# sign-off extracts them (flow/branch_table.tcl), and takes the sizes with
# the least error over both corners. A change must gain more than 0.5 ps.
set branch_corners {SS FF}
set branch_scenes {SS func_slow FF func_fast}
set branch_gain 0.5

proc macro_branches {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp {^macro_clock_buffer_\d+$} [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { error "eco: no macro clock branch" }
    return $found
}

proc branch_pins {buffer} {
    set entry ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { set entry $iterm; break }
    }
    if {$entry eq ""} { error "eco: [$buffer getName] drives no pin" }
    set inst [$entry getInst]
    set macro -
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { set macro "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"; break }
        }
    }
    list "[$inst getName]/[[$entry getMTerm] getName]" $macro
}

proc branch_tables {folder} {
    extracted_views $folder
    set block [ord::get_db_block]
    set jobs {}
    foreach corner $::branch_corners {
        set stream [open $folder/branches_$corner.tsv w]
        foreach buffer [macro_branches] {
            set feed [$block findInst [string map {_buffer_ _feed_} [$buffer getName]]]
            if {$feed eq "NULL"} { error "eco: [$buffer getName] has no feed buffer" }
            set partners [branch_property $buffer branch_partners]
            if {$partners eq "core"} { error "eco: macro branch [$buffer getName] aims at the core registers" }
            set offset [dict get [branch_property $buffer branch_offset] [dict get $::branch_scenes $corner]]
            puts $stream [join [list [$buffer getName] [$feed getName] {*}[branch_pins $buffer] \
                [branch_property $buffer branch_aim] $offset [join [branch_property $buffer branch_sizes] ,] \
                [join [dict keys $::feed_sizes] ,] $partners] \t]
        }
        close $stream
        lappend jobs "DMX_CORNER=$corner DMX_LIBRARIES=$::env(DMX_LIBRARIES)/$corner/libraries.txt\
            DMX_BRANCHES=$folder/branches_$corner.tsv DMX_TABLE=$folder/table_$corner.tsv DMX_THREADS=2\
            $::env(DMX_TIMER) $::flow_dir/branch_table.tcl > $folder/table_$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs \n]\nwait"

    # {buffer {{PIN FEED} ERRORS}}
    set found {}
    foreach corner $::branch_corners {
        if {![file readable $folder/table_$corner.tsv]} {
            error "eco: no branch table at $corner, see $folder/table_$corner.log"
        }
        set stream [open $folder/table_$corner.tsv]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] - buffer pin_size feed_size arrival target
            dict lappend found $buffer [list $pin_size $feed_size] [expr {abs($arrival - $target)}]
        }
        close $stream
    }
    return $found
}

if {$extracted} {
    set root_before [cell_states]
    global_route -start_incremental
    set swapped 0
    foreach inst [root_buffers] {
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL fast
        if {$fast ne $master} {
            resize_branch_buffer $inst $fast
            puts "eco: clock root [$inst getName] from $master to $fast"
            incr swapped
        }
    }

    set tables [branch_tables $reports/branches]
    set resized 0
    foreach buffer [macro_branches] {
        set name [$buffer getName]
        set feed [$block findInst [string map {_buffer_ _feed_} $name]]
        set present [list [[$buffer getMaster] getName] [[$feed getMaster] getName]]
        set errors [dict create]
        foreach {sizes error} [dict get $tables $name] { dict lappend errors $sizes $error }
        set best $present
        set best_error 1e9
        dict for {sizes list} $errors {
            if {[llength $list] != [llength $branch_corners]} { error "eco: $name $sizes lacks a corner" }
            set error [tcl::mathfunc::max {*}$list]
            if {$error < $best_error} { set best $sizes; set best_error $error }
        }
        set present_error [tcl::mathfunc::max {*}[dict get $errors $present]]
        if {$best_error >= $present_error - $branch_gain} {
            set best $present
            set best_error $present_error
        }
        if {$best ne $present} {
            resize_branch_buffer $buffer [lindex $best 0]
            resize_branch_buffer $feed [lindex $best 1]
            incr resized
        }
        puts [format "eco: branch %s, %s and feed %s to %s and feed %s, error %.1f to %.1f ps" $name \
            {*}$present {*}$best $present_error $best_error]
    }
    if {$swapped || $resized} {
        detailed_placement
        check_placement
        route_changes $root_before $reports/branches_drc.rpt
    } else {
        global_route -end_incremental
    }
}

# ============================================================================
# Converter-input window
# ============================================================================

# At 1.25 GHz a converter input keeps about 13 ps at SS between its setup
# and its hold, and the router's own extraction misread that hold by 5 ps.
# The window is therefore judged as sign-off judges it: parasitics
# extracted from the DEF by flow/extract.tcl, and one timer session a corner
# at SS, TT and FF (flow/window_table.tcl), each giving the slack of every
# choice of drive and threshold voltage for the cells between the port and
# its register. Each input takes the choice with the largest least slack
# over the corners. A second round corrects for the wires that the first
# one routed again, where an input came within 1 ps of the 4 ps aim, and
# the stage stops when an input stays under the aim.
set window_ports {dac_strobe[0] dac_strobe[1] dac_level[0] dac_level[1] dac_level[2] dac_level[3] dac_level[4]}
set window_corners {SS TT FF}
set window_rounds 2
set window_aim 4.0
set window_margin 1.0

proc window_tables {folder} {
    extracted_views $folder
    set ::env(DMX_PORTS) $::window_ports
    set jobs {}
    foreach corner $::window_corners {
        lappend jobs "DMX_CORNER=$corner DMX_LIBRARIES=$::env(DMX_LIBRARIES)/$corner/libraries.txt\
            DMX_TABLE=$folder/table_$corner.tsv DMX_THREADS=2 $::env(DMX_TIMER) $::flow_dir/window_table.tcl\
            > $folder/table_$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs \n]\nwait"

    # {port {cells CELLS choices {MASTERS SLACKS}}}
    set found {}
    foreach corner $::window_corners {
        if {![file readable $folder/table_$corner.tsv]} {
            error "eco: no window table at $corner, see $folder/table_$corner.log"
        }
        set stream [open $folder/table_$corner.tsv]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] - port cells masters setup hold
            dict set found $port cells $cells
            set slacks {}
            if {[dict exists $found $port choices $masters]} { set slacks [dict get $found $port choices $masters] }
            dict set found $port choices $masters [concat $slacks $setup $hold]
        }
        close $stream
    }
    foreach port $::window_ports {
        if {![dict exists $found $port]} { error "eco: no window choice for $port in $folder" }
    }
    return $found
}

# The choice with the largest least slack over both checks at every corner,
# and of choices within a quarter of a picosecond of it, the one that keeps
# the most present cells.
proc window_choice {choices present} {
    set best {}
    dict for {masters slacks} $choices {
        if {[llength $slacks] != 2 * [llength $::window_corners]} { error "eco: $masters lacks a corner" }
        set least [tcl::mathfunc::min {*}$slacks]
        set kept [llength [lmap master [split $masters ,] current [split $present ,] {
            expr {$master eq $current ? 1 : [continue]}
        }]]
        lappend best [list $least $kept $masters $slacks]
    }
    set best [lsort -real -decreasing -index 0 $best]
    set top [lindex $best 0 0]
    set near [lmap entry $best { expr {[lindex $entry 0] >= $top - 0.25 ? $entry : [continue]} }]
    lindex [lsort -integer -decreasing -index 1 $near] 0
}

if {$extracted} {
    for {set round 1} {$round <= $window_rounds} {incr round} {
        set tables [window_tables $reports/window_$round]
        set window_before [cell_states]
        global_route -start_incremental
        set swapped 0
        set closest 1e9
        foreach port $window_ports {
            set choices [dict get $tables $port choices]
            set cells [split [dict get $tables $port cells] ,]
            set present [join [lmap cell $cells { [[$block findInst $cell] getMaster] getName }] ,]
            lassign [window_choice $choices $present] least - masters slacks
            set closest [expr {min($closest, $least)}]
            set now [tcl::mathfunc::min {*}[dict get $choices $present]]
            foreach cell $cells master [split $masters ,] {
                set inst [$block findInst $cell]
                if {[[$inst getMaster] getName] ne $master} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    incr swapped
                }
            }
            puts [format "eco: window round %d, %s through %s, %s to %s, least slack %.1f to %.1f ps%s" \
                $round $port [join $cells ,] $present $masters $now $least \
                [expr {$least < $window_aim ? ", under the $window_aim ps aim" : ""}]]
        }
        if {!$swapped} {
            global_route -end_incremental
            break
        }
        detailed_placement
        check_placement
        route_changes $window_before $reports/window_drc_$round.rpt

        # The new wires moved an input by up to 0.65 ps on the first
        # layouts, so a further round is taken only near the aim.
        if {$closest >= $window_aim + $window_margin} break
    }
    if {$closest < $window_aim} {
        error [format "eco: a converter input keeps %.1f ps, under the %.1f ps aim" $closest $window_aim]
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
