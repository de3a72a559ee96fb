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
# A macro pin behind its own clock gate is taken off with its gate: the
# gate's clock pin leaves the tree net and the gate moves beside the macro
# pin, so the gated wire stays a few microns long. The RTL's ICGx2 took
# 105 ps and a 149 ps slew into the 25 fF macro pin at SS, and ICGx8DC
# takes 45 ps and 42 ps, which keeps the gate's clock pin within the
# mismatch target of the macro pin.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
proc macro_gate_of {net} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "NULL" || $loads != 1 || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

set macro_clock_pins {}
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate [macro_gate_of $net]
        if {$gate eq "NULL"} {
            lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] {}]
            $iterm disconnect
            continue
        }
        set gate_clock [$gate findITerm CLK]
        lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] [$gate getName]]
        $gate_clock disconnect
        $gate swapMaster $macro_gate_master
        lassign [$iterm getAvgXY] found x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr macro_gates
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off their nets, $macro_gates behind their own gates"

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

# A macro clock pin lies at the far end of its channel, up to 120 um from
# the nearest tree buffer, and loads 25 fF. Each group of pins in one
# channel gets a branch of two buffers: one beside a tree net's driver,
# which drives the channel wire, and one at the pins. The tree net is
# chosen so that the pins arrive at the middle of the registers that they
# exchange data with, at SS and at FF. A fixed feed two levels above the
# nearest register leaf moved the worst crossing by 12 ps between layouts.
# Feeds are sought up to 250 um away, because the macros in the die's
# corners lie 240 um from the tree nets whose arrival suits them, and with
# 200 um one corner group had only the root and a late net to choose from.
set channel_reach  15.0
set feed_reach     250.0
set feed_master    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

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
            if {[string match macro_clock_* [$inst getName]]} continue
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $nets
}

# Feed candidates of a group: tree nets of its own clock whose driver lies
# within reach of the pins.
proc feed_candidates {net_name x y} {
    global block dbu feed_reach
    set candidates {}
    foreach net [tree_nets [$block findNet $net_name]] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $feed_reach} continue
        lappend candidates [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $distance]
    }
    return $candidates
}

# Moves a group's feed buffer onto a tree net, beside the net's driver.
proc attach_feed {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
}

# Pins of one root net that lie within reach of each other form a group.
# A group's members are the macro clock pins, and its entries the pins that
# its branch drives: the macro pin itself or the clock pin of its gate.
set groups {}
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin_name net_name gate_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set entry_iterm [expr {$gate_name eq "" ? $iterm : [[$block findInst $gate_name] findITerm CLK]}]
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net group_x group_y members entries
        if {$group_net eq $net_name && abs($group_x - $x) + abs($group_y - $y) < $channel_reach * $dbu} {
            lset groups $index 3 [concat $members [list $iterm]]
            lset groups $index 4 [concat $entries [list $entry_iterm]]
            set joined 1
            break
        }
    }
    if {!$joined} { lappend groups [list $net_name $x $y [list $iterm] [list $entry_iterm]] }
}

# Branches, first fed from the group's root net. The balance below moves
# each feed onto the tree net that suits it.
set feed_buffers {}
set index 0
foreach group $groups {
    lassign $group net_name x y members entries
    set feed_buffer  [odb::dbInst_create $block $feed_master "macro_clock_feed_$index"]
    set macro_buffer [odb::dbInst_create $block $macro_master "macro_clock_buffer_$index"]
    set trunk  [odb::dbNet_create $block "macro_clock_trunk_$index"]
    set branch [odb::dbNet_create $block "macro_clock_$index"]
    $trunk setSigType CLOCK
    $branch setSigType CLOCK
    [$feed_buffer findITerm Y] connect $trunk
    [$macro_buffer findITerm A] connect $trunk
    [$macro_buffer findITerm Y] connect $branch
    foreach iterm $entries {
        $iterm connect $branch
    }
    $macro_buffer setLocation $x $y
    $macro_buffer setPlacementStatus PLACED
    attach_feed $feed_buffer [$block findNet $net_name]
    lappend feed_buffers $feed_buffer
    incr index
}
global_connect
puts "cts: $index macro clock branches"

# ============================================================================
# Spare flops
# ============================================================================

# Each spare flop must hang below the root net that it was given at
# placement, through clock buffers only. It is held only now, because a held
# flop stops the tree builder.
set spare_flops 0
set spare_lost {}
foreach inst [$block getInsts] {
    set root [odb::dbStringProperty_find $inst spare_root]
    if {$root eq "NULL"} continue
    incr spare_flops
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && [$net getName] ne [$root getValue] && $depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [$net getName] ne [$root getValue]} { lappend spare_lost [$inst getName] }
    $inst setDoNotTouch 1
}
puts "cts: [expr {$spare_flops - [llength $spare_lost]}] of $spare_flops spare flops on their trees, held"
if {[llength $spare_lost]} { error "cts: spare flops off their trees: [lrange $spare_lost 0 9]" }

# ============================================================================
# Constraints with propagated clocks
# ============================================================================

source [file dirname [info script]]/scenes.tcl
estimate_parasitics -placement

# ============================================================================
# Macro clock balance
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

# The related clock that a pin's arrival is taken from, as above
proc arrival_clock {pin_name scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && $late ne "---"} {
            dict set found $clock 1
        }
    }
    foreach clock {clk_div4 clk_div2 clk_core} {
        if {[dict exists $found $clock]} { return $clock }
    }
    return {}
}

# Data pins that belong to a macro clock pin: every other signal pin of a
# single-port macro, and the pins of the same port (w or r) of a register file.
proc macro_data_pins {iterm} {
    set clock_name [[$iterm getMTerm] getName]
    set port [string range $clock_name 0 end-3]
    set inputs {}
    set outputs {}
    foreach other [[$iterm getInst] getITerms] {
        set name [[$other getMTerm] getName]
        if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
        if {[regexp {^[rw]?clk$} $name]} continue
        if {$port ne "" && ![string match ${port}* $name]} continue
        set pin_name "[[$iterm getInst] getName]/$name"
        if {[$other isOutputSignal]} { lappend outputs $pin_name } else { lappend inputs $pin_name }
    }
    list $inputs $outputs
}

# Register clock pins that launch into a group's macros or capture from them
proc partner_clock_pins {members} {
    set cells {}
    foreach iterm $members {
        lassign [macro_data_pins $iterm] inputs outputs
        if {[llength $inputs]} {
            foreach cell [get_fanin -to [get_pins $inputs] -flat -startpoints_only -only_cells] { dict set cells [get_full_name $cell] 1 }
        }
        if {[llength $outputs]} {
            foreach cell [get_fanout -from [get_pins $outputs] -flat -endpoints_only -only_cells] { dict set cells [get_full_name $cell] 1 }
        }
    }
    set pins {}
    foreach name [dict keys $cells] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![is_register_clock $clock]} continue
        if {[clock_arrival "$name/CLK" func_slow] eq ""} continue
        lappend pins "$name/CLK"
    }
    return $pins
}

# A group whose partners include registers of another clock aims at those
# alone, because only they form crossings with the macros and their gates.
# The group's own clock's partners are left to the timer.
set partners {}
for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] net_name x y members entries
    set pins [partner_clock_pins $members]
    if {![llength $pins]} { error "cts: macro clock group $index has no partner register" }
    set member_pin "[[[lindex $members 0] getInst] getName]/[[[lindex $members 0] getMTerm] getName]"
    set own_clock [arrival_clock $member_pin func_slow]
    set crossing [lmap pin $pins { expr {[arrival_clock $pin func_slow] ne $own_clock ? $pin : [continue]} }]
    if {[llength $crossing]} {
        puts "cts: macro clock group $index aims at [llength $crossing] of [llength $pins] partners, those off $own_clock"
        set pins $crossing
    }
    lappend partners $pins
}

# A candidate's arrival at the pins is its driver's arrival plus the
# branch delay. The branch delay is measured on the group's present feed
# and moved by the change in channel wire, at 0.10 ps/um at SS and
# 0.06 ps/um at FF, and by the change of the buffer at the pins, whose
# sizes step the delay by a few picoseconds.
set wire_slope [dict create func_slow 0.10 func_fast 0.06]
set macro_sizes [dict create \
    BUFx24_ASAP7_75t_L  {0.0  0.0} \
    BUFx16f_ASAP7_75t_L {3.0  2.0} \
    BUFx12f_ASAP7_75t_L {6.0  4.0} \
    BUFx8_ASAP7_75t_L   {10.0 6.0} \
    BUFx6f_ASAP7_75t_L  {14.0 8.0}]
set balance_rounds 6

# A branch that drives macro pins (25 fF each) keeps one of the two largest
# buffers. A BUFx6f at two IFFT line pins gave them a 167 ps slew at SS. A
# branch that drives gate clock pins may take any size.
set group_sizes [dict create]
for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] net_name x y members entries
    if {[lindex $entries 0] eq [lindex $members 0]} {
        dict set group_sizes $index {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    } else {
        dict set group_sizes $index [dict keys $macro_sizes]
    }
}
set balance_report [open $reports/macro_balance.rpt w]
puts $balance_report [format "%-5s %-5s %-9s %5s %8s %8s %8s %8s %8s %7s  %s" \
    round group scene pins earliest latest target macro error wire_um feed]

set best_of [dict create]
for {set round 0} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set worst_error 0.0
    set changes 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] net_name x y members entries
        set feed_buffer [lindex $feed_buffers $index]
        set macro_buffer [$block findInst macro_clock_buffer_$index]
        set macro_size [[$macro_buffer getMaster] getName]
        set feed_net [[$feed_buffer findITerm A] getNet]
        set feed_driver [driver_of $feed_net]
        set feed_pin "[[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]"
        lassign [$feed_driver getAvgXY] found feed_x feed_y
        set wire [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
        set macro_pin "[[[lindex $members 0] getInst] getName]/[[[lindex $members 0] getMTerm] getName]"
        set entry_pin "[[[lindex $entries 0] getInst] getName]/[[[lindex $entries 0] getMTerm] getName]"

        # Targets and errors at each corner
        set group_error 0.0
        foreach scene $balance_scenes {
            set arrivals [lmap pin [lindex $partners $index] { clock_arrival $pin $scene }]
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set latest   [tcl::mathfunc::max {*}$arrivals]
            set target   [expr {($earliest + $latest) / 2.0}]
            # A gated group aims the middle of its gates' and its macros'
            # arrivals at the target, since the gate enables cross too.
            set macro    [clock_arrival $macro_pin $scene]
            if {$entry_pin ne $macro_pin} {
                set macro [expr {($macro + [clock_arrival $entry_pin $scene]) / 2.0}]
            }
            set error    [expr {$macro - $target}]
            dict set target_of $scene $target
            dict set branch_of $scene [expr {$macro - [clock_arrival $feed_pin $scene] \
                - [dict get $wire_slope $scene] * $wire}]
            set group_error [expr {max($group_error, abs($error))}]
            puts $balance_report [format "%-5d %-5d %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f  %s" \
                $round $index $scene [llength $arrivals] $earliest $latest $target $macro $error $wire [$feed_net getName]]
        }
        if {![dict exists $best_of $index] || $group_error < [lindex [dict get $best_of $index] 0]} {
            dict set best_of $index [list $group_error $feed_net $macro_size]
        }
        set worst_error [expr {max($worst_error, $group_error)}]
        if {$round == $balance_rounds || $group_error <= 4.0} continue

        # Feed and buffer size whose predicted error is least at the worse corner
        set best_net $feed_net
        set best_size $macro_size
        set best_score $group_error
        foreach candidate [feed_candidates $net_name $x $y] {
            lassign $candidate net driver_pin distance
            set driver_arrival [dict create]
            foreach scene $balance_scenes {
                dict set driver_arrival $scene [clock_arrival $driver_pin $scene]
            }
            dict for {size steps} $macro_sizes {
                if {$size ni [dict get $group_sizes $index]} continue
                set score 0.0
                foreach scene $balance_scenes step $steps present [dict get $macro_sizes $macro_size] {
                    set predicted [expr {[dict get $driver_arrival $scene] + [dict get $branch_of $scene] \
                        + [dict get $wire_slope $scene] * $distance + $step - $present}]
                    set score [expr {max($score, abs($predicted - [dict get $target_of $scene]))}]
                }
                if {$score < $best_score - 1.0} {
                    set best_score $score
                    set best_net $net
                    set best_size $size
                }
            }
        }
        if {$best_net ne $feed_net} {
            attach_feed $feed_buffer $best_net
        }
        if {$best_size ne $macro_size} {
            $macro_buffer swapMaster [[ord::get_db] findMaster $best_size]
        }
        if {$best_net ne $feed_net || $best_size ne $macro_size} { incr changes }
    }
    puts [format "cts: macro balance round %d, worst error %.1f ps, %d branches changed" $round $worst_error $changes]
    if {!$changes} break
}

# Each group keeps the branch of its least error seen.
dict for {index best} $best_of {
    lassign $best group_error net size
    set feed_buffer [lindex $feed_buffers $index]
    if {[[$feed_buffer findITerm A] getNet] ne $net} { attach_feed $feed_buffer $net }
    set macro_buffer [$block findInst macro_clock_buffer_$index]
    if {[[$macro_buffer getMaster] getName] ne $size} { $macro_buffer swapMaster [[ord::get_db] findMaster $size] }
    puts $balance_report [format "group %d keeps %s and %s, error %.1f ps" $index [$net getName] $size $group_error]
}
close $balance_report
detailed_placement

# Gate to macro pin distance after legalization
set gate_reach 10.0
set gate_far {}
set gate_worst 0.0
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin_name net_name gate_name
    if {$gate_name eq ""} continue
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
    lassign [[[$block findInst $gate_name] findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
    set gate_worst [expr {max($gate_worst, $distance)}]
    if {$distance > $gate_reach} { lappend gate_far "$gate_name ([format %.1f $distance] um)" }
}
puts [format "cts: macro gates at most %.1f um from their macro pins" $gate_worst]
if {[llength $gate_far]} { error "cts: macro gates over $gate_reach um from their pins: $gate_far" }

set_dont_touch [get_cells macro_clock_*]
estimate_parasitics -placement

report_clock_latency -scenes func_slow -digits 1 > $reports/latency_tree.rpt
report_clock_skew -scenes func_slow -digits 1 > $reports/skew_tree.rpt
report_checks -path_delay max -format slack_only > $reports/slack_tree.rpt
report_checks -path_delay min -format slack_only >> $reports/slack_tree.rpt
foreach scene {func_fast shift_fast} {
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $reports/hold_tree_$scene.rpt
}

# ============================================================================
# Host tree in test mode
# ============================================================================

# In test mode scan_clk reaches the host registers through the host
# multiplexer alone, and the core port's registers through the core
# multiplexer, a divider gate and a deeper tree. The host tree was about
# 100 ps ahead at SS in shift mode, and hold repair put over 1,000 buffers
# on the paths from the host registers into the core port, which capture
# tests in both modes. A chain of buffers on the host multiplexer's test
# input brings the host registers near the core port's arrival. The
# functional hclk path does not pass through it.
proc test_arrival {pin_name scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\(scan_clk \^\) r (\S+):(\S+)} $line -> early late] && $late ne "---"} { return $late }
    }
    error "cts: no scan_clk arrival at $pin_name"
}

proc mean_test_arrival {prefix scene} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [test_arrival "[$inst getName]/CLK" $scene]}]
        if {[incr count] == 200} break
    }
    if {!$count} { error "cts: no scan flop under $prefix" }
    expr {$sum / $count}
}

set host_mux     [$block findInst u_hclk_mux.u_mux]
set test_input   [$host_mux findITerm B1]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
lassign [$host_mux getLocation] mux_x mux_y
set port_arrival [mean_test_arrival u_core_port. shift_slow]
set host_arrival [mean_test_arrival u_ahb_regs. shift_slow]
puts [format "cts: in shift at SS the host registers arrive at %.1f ps, the core port at %.1f ps" $host_arrival $port_arrival]
set chain 0
while {$host_arrival < $port_arrival - 10.0} {
    if {$chain == 12} { error "cts: the host test delay chain reached 12 buffers" }
    set buffer [odb::dbInst_create $block $chain_master "hclk_test_delay_$chain"]
    set net [odb::dbNet_create $block "hclk_test_delay_net_$chain"]
    $net setSigType CLOCK
    set source [$test_input getNet]
    $test_input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $test_input connect $net
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    incr chain
    estimate_parasitics -placement
    set host_arrival [mean_test_arrival u_ahb_regs. shift_slow]
}
global_connect
if {$chain} { set_dont_touch [get_cells hclk_test_delay_*] }
puts [format "cts: %d buffers on the host test input, host registers at %.1f ps" $chain $host_arrival]

# ============================================================================
# Timing repair
# ============================================================================

# Chains by leaf, repair settings, port budgets on estimated wires
source [file dirname [info script]]/scan_leaves.tcl
source $::env(DMX_REPAIR_TIMING)
estimate_parasitics -placement
read_constraints

# Setup is repaired at SS and hold at FF. On the 1.3 layout the placement
# estimate read hold at most 11 ps above sign-off at 999 ends in 1,000 near
# the margin, and the block keeps 5 ps for flat timing at the chip top.
set hold_margin 16.0

repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold  -hold_margin $hold_margin {*}$hold_repair_options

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

# Netlist and estimated wires for the clock report ahead of routing
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^TAPCELL} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $output/marietta_dmx.v
estimate_parasitics -placement -spef_file $output/marietta_dmx.spef
