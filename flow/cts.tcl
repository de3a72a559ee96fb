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
# Port registers
# ============================================================================

# The converter budgets leave 188 ps inside the block at 1.25 GHz, and every
# port budget counts from the mean clock arrival of clk_core. The registers
# behind the converter and payload inputs and ahead of their outputs stand
# where timing-driven placement puts them, near their pins. Their clock pins are taken off before the tree is built
# and get a branch of their own, balanced to that mean at SS and at FF,
# since a leaf of the tree put them 10 ps late at FF and 15 ps early at SS.
proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

set port_clock_pins {}
foreach port [get_ports {dac_* pl_*}] {
    set port_name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![is_register_clock $clock] || [$clock getNet] eq "NULL"} continue
        if {![string match dac_* $port_name]} {
            set side payload
        } elseif {[get_property $port direction] eq "input"} {
            set side converter_input
        } else {
            set side converter_output
        }
        dict set port_clock_pins [$inst getName] [list $side [[$clock getNet] getName]]
    }
}
dict for {inst_name entry} $port_clock_pins {
    [[$block findInst $inst_name] findITerm CLK] disconnect
}
puts "cts: [dict size $port_clock_pins] port register clock pins taken off their nets"

# ============================================================================
# Clock trees
# ============================================================================

# One tree starts at the core root and reaches through the divider gates to
# clk_div2 and clk_div4. Clock wires are estimated on M5 (setup.tcl).
# LVT buffers keep the insertion delay from the port within 350 ps at SS.
# Leaves of up to 64 registers put a 44 ps leaf stage and a 45 ps slew on
# the IFFT tree, whose branch behind two gates sets the latency of every
# tree, so leaves take at most 48.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_L \
    -buf_list  $clock_buffers \
    -no_inverters \
    -max_skew  40 \
    -sink_clustering_size 48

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
set channel_reach  15.0
set feed_master    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set port_master    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
source [file dirname [info script]]/clock_branches.tcl

# Pins of one root net that lie within reach of each other form a group.
# A group's members are the macro clock pins, and its entries the pins that
# its branch drives: the macro pin itself or the clock pin of its gate.
# A branch drives at most two ungated macro pins: with four IFFT line pins
# (100 fF) a BUFx24 gave them a 64 ps slew at SS.
set macro_pins_per_branch 2
set groups {}
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin_name net_name gate_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set entry_iterm [expr {$gate_name eq "" ? $iterm : [[$block findInst $gate_name] findITerm CLK]}]
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net group_x group_y members entries
        if {$gate_name eq "" && [lindex $entries 0] eq [lindex $members 0] && [llength $entries] >= $macro_pins_per_branch} continue
        if {$group_net eq $net_name && abs($group_x - $x) + abs($group_y - $y) < $channel_reach * $dbu} {
            lset groups $index 3 [concat $members [list $iterm]]
            lset groups $index 4 [concat $entries [list $entry_iterm]]
            set joined 1
            break
        }
    }
    if {!$joined} { lappend groups [list $net_name $x $y [list $iterm] [list $entry_iterm]] }
}
set macro_groups [llength $groups]

# Port groups, each with its branch buffer at the middle of its registers.
# At the converter inputs the setup slack at SS with no hold delay, about
# 50 ps, must pay for the hold need at FF, about 20 ps, at 2.2 ps of SS
# delay for each ps of FF delay. The clock tree scales by 1.6 from FF to SS,
# and a branch with a long channel wire by less, so such a branch could not
# be early at FF without being far earlier at SS. The converter-input branch
# therefore passes four RVT buffers, which scale by about 2.4 like the hold
# buffers, and a feed high in the tree. It aims 5 ps before the mean at SS
# and 20 ps before it at FF, within sign-off's 40 ps from the mean.
set port_sides {converter_input converter_output payload}
set port_delay_stages [dict create converter_input 4 converter_output 0 payload 0]
set port_offsets [dict create \
    converter_input  {func_slow -5.0 func_fast -20.0} \
    converter_output {func_slow 0.0 func_fast 0.0} \
    payload          {func_slow 0.0 func_fast 0.0}]
foreach side $port_sides {
    set members {}
    set net_name ""
    set sum_x 0.0
    set sum_y 0.0
    dict for {inst_name entry} $port_clock_pins {
        lassign $entry register_side register_net
        if {$register_side ne $side} continue
        set iterm [[$block findInst $inst_name] findITerm CLK]
        lassign [[$block findInst $inst_name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend members $iterm
        set net_name $register_net
    }
    if {![llength $members]} { error "cts: no $side port register" }
    set count [llength $members]
    lappend groups [list $net_name [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $members $members]
}

# Branches, first fed from the group's root net. The balance below moves
# each feed onto the tree net that suits it.
set feed_buffers {}
set pin_buffers {}
set index 0
foreach group $groups {
    lassign $group net_name x y members entries
    if {$index < $macro_groups} {
        set kind macro
        set number $index
        set pin_master $macro_master
    } else {
        set kind port
        set number [expr {$index - $macro_groups}]
        set pin_master $port_master
    }
    set feed_buffer  [odb::dbInst_create $block $feed_master "${kind}_clock_feed_$number"]
    set macro_buffer [odb::dbInst_create $block $pin_master "${kind}_clock_buffer_$number"]
    set trunk  [odb::dbNet_create $block "${kind}_clock_trunk_$number"]
    set branch [odb::dbNet_create $block "${kind}_clock_$number"]
    $trunk setSigType CLOCK
    $branch setSigType CLOCK
    [$feed_buffer findITerm Y] connect $trunk
    set stage_input $trunk
    if {$kind eq "port"} {
        set side [lindex $port_sides $number]
        for {set stage 0} {$stage < [dict get $port_delay_stages $side]} {incr stage} {
            set delay [odb::dbInst_create $block $port_delay_master "port_clock_delay_${number}_$stage"]
            set delayed [odb::dbNet_create $block "port_clock_delayed_${number}_$stage"]
            $delayed setSigType CLOCK
            [$delay findITerm A] connect $stage_input
            [$delay findITerm Y] connect $delayed
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set stage_input $delayed
        }
    }
    [$macro_buffer findITerm A] connect $stage_input
    [$macro_buffer findITerm Y] connect $branch
    foreach iterm $entries {
        $iterm connect $branch
    }
    $macro_buffer setLocation $x $y
    $macro_buffer setPlacementStatus PLACED
    attach_feed $feed_buffer [$block findNet $net_name]
    lappend feed_buffers $feed_buffer
    lappend pin_buffers $macro_buffer
    incr index
}
global_connect
puts "cts: $macro_groups macro clock branches, [expr {$index - $macro_groups}] port clock branches"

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

# The port groups aim at every clk_core register off their branches. A
# macro group whose partners include registers of another clock aims at
# those alone, because only they form crossings with the macros and their
# gates. The group's own clock's partners are left to the timer.
set core_register_pins [core_register_pins]
set partners {}
for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] net_name x y members entries
    if {$index >= $macro_groups} {
        lappend partners $core_register_pins
        continue
    }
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

# A branch that drives macro pins (25 fF each) keeps one of the two largest
# buffers. A BUFx6f at two IFFT line pins gave them a 167 ps slew at SS. A
# port branch does too, since a BUFx6f at the converter inputs raised their
# setup time at SS from 17 to 34 ps. A branch that drives gate clock pins
# may take any size.
set group_sizes [dict create]
for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] net_name x y members entries
    if {$index >= $macro_groups || [lindex $entries 0] eq [lindex $members 0]} {
        dict set group_sizes $index {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    } else {
        dict set group_sizes $index [dict keys $::pin_sizes]
    }
}

# Each pin buffer carries its branch's root net and aim, which the balance
# here and the trims on global and detailed routes read. The gate of a
# gated group leads its macro pin by about 50 ps at SS, so that group's
# middle must meet its target within 10 ps to keep both crossings under
# 40 ps.
for {set index 0} {$index < [llength $groups]} {incr index} {
    set buffer [lindex $pin_buffers $index]
    set_branch_property $buffer branch_root [lindex $groups $index 0]
    if {$index < $macro_groups} {
        set_branch_property $buffer branch_partners [lindex $partners $index]
        set_branch_property $buffer branch_aim middle
        set_branch_property $buffer branch_offset {func_slow 0.0 func_fast 0.0}
    } else {
        set side [lindex $port_sides [expr {$index - $macro_groups}]]
        set_branch_property $buffer branch_partners core
        set_branch_property $buffer branch_aim mean
        set_branch_property $buffer branch_offset [dict get $port_offsets $side]
    }
    set_branch_property $buffer branch_sizes [dict get $group_sizes $index]
}
balance_branches 8 {estimate_parasitics -placement} 1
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

set_dont_touch [get_cells {macro_clock_* port_clock_*}]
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
# Setup is repaired at SS and hold at FF. On the 1.3 layout the placement
# estimate read hold at most 11 ps above sign-off at 999 ends in 1,000 near
# the margin, and the block keeps 5 ps for flat timing at the chip top.
set hold_margin 16.0
estimate_parasitics -placement
read_constraints $hold_margin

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
