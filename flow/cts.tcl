# ============================================================================
# cts.tcl : clock trees, timing repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
read_sdc $::env(DMX_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(DMX_REPORTS)
file mkdir $reports

proc count_instances {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { incr count }
    }
    return $count
}

# The scan enable is constant in the functional mode, so setup repair sees
# its tree as spare buffers and strips it. The tree is kept as stitched.
set scan_enable_buffers [count_instances scan_enable_tree_*]
set_dont_touch [get_cells scan_enable_tree_*]

# ============================================================================
# Legal placement
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder gives the macros a tree of their own, which clocked them
# well ahead of the registers that they talk to. Their clock pins are taken
# off before the tree is built and hung on its register leaves afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off their nets"

# ============================================================================
# Clock trees
# ============================================================================

# One tree starts at the core root and reaches through the divider gates to
# clk_div2 and clk_div4. Clock wires are estimated on M5 (setup.tcl).
# LVT buffers keep the insertion delay from the port within 350 ps at SS.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_L \
    -buf_list  $clock_buffers \
    -no_inverters \
    -max_skew  40

# ============================================================================
# Macros onto the register trees
# ============================================================================

# A macro clock pin lies at the far end of its channel, some 50 um from the
# nearest register leaf, and loads 25 fF. Hung straight on that leaf, a
# macro came 150 ps after its registers. Each group of pins in one channel
# gets a BUFx24 of its own at the pins instead, fed from the net two levels
# above the nearest leaf, because the channel wire costs about as much as a
# tree level. Fed one level up, the macros still came 70 ps late at SS, and
# three levels up slowed the whole divided tree.
set channel_reach 15.0
set feed_levels   2
set macro_buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks from a net through the tree buffers to the nets that clock registers.
proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set has_register 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register_clock $iterm]} {
                set has_register 1
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
        if {$has_register} { lappend leaves $current }
    }
    return $leaves
}

# Pins of one root net that lie within reach of each other form a group.
set groups {}
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net group_x group_y members
        if {$group_net eq $net_name && abs($group_x - $x) + abs($group_y - $y) < $channel_reach * $dbu} {
            lset groups $index 3 [concat $members [list $iterm]]
            set joined 1
            break
        }
    }
    if {!$joined} { lappend groups [list $net_name $x $y [list $iterm]] }
}

set index 0
foreach group $groups {
    lassign $group net_name x y members
    set root [$block findNet $net_name]
    set feed $root
    set best_distance inf
    foreach leaf [register_leaves $root] {
        set leaf_driver [driver_of $leaf]
        lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set feed $leaf
            for {set level 0} {$level < $feed_levels} {incr level} {
                set driver [driver_of $feed]
                if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
                set feed [[[$driver getInst] findITerm A] getNet]
            }
        }
    }

    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
    set branch [odb::dbNet_create $block "macro_clock_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach iterm $members {
        $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
puts "cts: $index macro clock buffers"

# ============================================================================
# Constraints with propagated clocks
# ============================================================================

source [file dirname [info script]]/scenes.tcl
detailed_placement
set_dont_touch [get_cells macro_clock_buffer_*]
estimate_parasitics -placement

report_clock_latency -scenes func_slow -digits 1 > $reports/latency_tree.rpt
report_clock_skew -scenes func_slow -digits 1 > $reports/skew_tree.rpt
report_checks -path_delay max -format slack_only > $reports/slack_tree.rpt
report_checks -path_delay min -format slack_only >> $reports/slack_tree.rpt
foreach scene {func_fast shift_fast} {
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $reports/hold_tree_$scene.rpt
}

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired at SS and hold at FF. Hold gets 15 ps in hand, because
# the routed and extracted wires still shift hold by a few picoseconds.
set hold_margin 15.0

repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold  -hold_margin $hold_margin

# Chains of hold buffers can break the slew limit on long wires.
repair_design
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene -digits 1 > $reports/latency_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 > $reports/skew_$scene.rpt
}
report_checks -path_delay max -format slack_only > $reports/slack.rpt
report_checks -path_delay min -format slack_only >> $reports/slack.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set kind [expr {[string match *slow $scene] ? "max" : "min"}]
    report_checks -scenes $scene -path_delay $kind -group_path_count 5 \
        -fields {fanout capacitance slew} -digits 1 > $reports/paths_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

puts "cts: [count_instances clkbuf*] clock buffers, [count_instances hold*] hold buffers"
puts "cts: scan_en tree [count_instances scan_enable_tree_*] buffers, $scan_enable_buffers before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Results
# ============================================================================

set output $::env(DMX_OUTPUT)
file mkdir $output
write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def
