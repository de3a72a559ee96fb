# ============================================================================
# eco2.tcl : payload port hold wired from spare cells
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb

set block   [ord::get_db_block]
set reports $::env(DMX_REPORTS)
set output  $::env(DMX_OUTPUT)
file mkdir $reports $output

proc fail {message} {
    error "eco2: $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# ============================================================================
# Logic of the change
# ============================================================================

# Registers and gate of release 1.2 that the patch reads or changes
set shadow_gate [find_inst u_core_port.u_shadow_gate.u_icg]
set reset_flop  [find_inst {u_reset_control.reset_div4$_DFFE_PP_}]
set ready_flop  [find_inst {u_front_end.u_ingress.pl_ready$_DFF_P_}]

# The gate's enable is copy_load | reset_div4, and the reset register
# holds reset_div4, so its QN is the inverted reset. Both reach their loads
# through trees of buffers and inverters, whose nets carry the same signal.
set enable_net      [pin_net $shadow_gate ENA]
set reset_bar_net   [pin_net $reset_flop QN]
set ready_next_net  [pin_net $ready_flop D]

proc buffer_cell {inst} {
    regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

proc inverting {inst} {
    string match INV* [[$inst getMaster] getName]
}

# Nets of a signal's tree with their polarity against the given net: up
# through buffers and inverters to the root, then down through every branch
proc tree_nets {net} {
    set polarity 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} break
        if {[inverting [$driver getInst]]} { set polarity [expr {-$polarity}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set found {}
    set pending [list [list $net $polarity]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net polarity
        lappend found $entry
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [buffer_cell $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend pending [list $output [expr {[inverting $inst] ? -$polarity : $polarity}]]
            }
        }
    }
    return $found
}

# Highest routing level of a net's wires, vias counted at their top layer
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set level 0
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$::shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

proc net_distance {net target} {
    set best {}
    foreach iterm [$net getITerms] {
        set reach [distance [$iterm getInst] $target]
        if {$best eq {} || $reach < $best} { set best $reach }
    }
    return $best
}

# The net of a tree with the wanted polarity nearest a cell, among those
# whose wires stay on the layers the change may use
proc tap {net polarity target} {
    set best {}
    foreach entry [tree_nets $net] {
        lassign $entry candidate candidate_polarity
        if {$candidate_polarity != $polarity} continue
        if {[top_level $candidate] > $::top_level} continue
        set reach [net_distance $candidate $target]
        set pins [$candidate getITermCount]
        if {$best eq {} || $reach < $best_reach || ($reach == $best_reach && $pins < $best_pins)} {
            set best $candidate
            set best_reach $reach
            set best_pins $pins
        }
    }
    if {$best eq {}} { fail "no net of the tree of [$net getName] within M$::top_level near [$target getName]" }
    return $best
}

set shape    [odb::dbShape]
set iterator [odb::new_dbWireShapeItr]

# The change needs no layer above M4, so V4 and up keep their masks.
set top_level 4

# ============================================================================
# Free spares
# ============================================================================

# The placement's listing gives each spare's cluster, kind and clock. A
# spare is free while its inputs are on its cluster's tie net and its
# output has no net.
set listing [open $::env(DMX_SPARES)]
gets $listing
set spares {}
while {[gets $listing line] >= 0} {
    lassign $line name cluster kind master held clock
    if {$kind eq "tie"} continue
    set inst [find_inst $name]
    set tie [$block findNet spare_${cluster}_low]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set free 0 }
        } elseif {$pin ne "CLK" && $net ne $tie} {
            set free 0
        }
    }
    if {$free} { lappend spares [list $inst $cluster $kind $clock] }
}
close $listing
puts "eco2: [llength $spares] free spares"

# The free spare of a kind nearest a cell, on a clock for a flop
proc nearest {kind target {clock -}} {
    set best {}
    set best_distance {}
    foreach spare $::spares {
        lassign $spare inst cluster spare_kind spare_clock
        if {$spare_kind ne $kind || [lsearch -exact $::used $inst] >= 0} continue
        if {$clock ne "-" && $spare_clock ne $clock} continue
        set reach [distance $inst $target]
        if {$best eq {} || $reach < $best_distance} {
            set best $spare
            set best_distance $reach
        }
    }
    if {$best eq {}} { fail "no free $kind spare for [$target getName]" }
    lappend ::used [lindex $best 0]
    return $best
}

# The nearest free spare of a kind to a point
proc nearest_point {kind x y} {
    set best {}
    foreach spare $::spares {
        lassign $spare inst cluster spare_kind
        if {$spare_kind ne $kind || [lsearch -exact $::used $inst] >= 0} continue
        lassign [centre $inst] spare_x spare_y
        set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $reach < $best_reach} {
            set best $spare
            set best_reach $reach
        }
    }
    if {$best eq {}} { fail "no free $kind spare near $x $y" }
    lappend ::used [lindex $best 0]
    return $best
}

set used {}
lassign [nearest flop $shadow_gate clk_div4] hold_flop  hold_cluster
lassign [nearest oai  $hold_flop]            hold_gate  gate_cluster
lassign [nearest buf  $hold_flop]            drive_buf  buf_cluster
lassign [nearest mux  $ready_flop]           ready_gate ready_cluster

# The open level crosses about 230 um. One BUFx2 over that length gave a
# slew of 345 ps at the far input (limit 320 ps), so a second one repeats
# it halfway.
lassign [centre $drive_buf] drive_x drive_y
lassign [centre $ready_gate] ready_x ready_y
lassign [nearest_point buf [expr {($drive_x + $ready_x) / 2}] [expr {($drive_y + $ready_y) / 2}]] repeat_buf repeat_cluster

set load_net [tap $enable_net 1 $hold_gate]
set reset_bar_net [tap $reset_bar_net 1 $hold_gate]

# ============================================================================
# Rewiring
# ============================================================================

# Pins moved off the tie nets: each spare's own tie net loses them.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            lappend ::held_nets $old
            $old setDoNotTouch 0
        }
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set touched {}
set held_nets {}
foreach inst $used { $inst setDoNotTouch 0 }

set open_net       [new_net eco_port_open]
set open_drive_net [new_net eco_port_open_drive]
set open_west_net  [new_net eco_port_open_west]
set closed_next    [new_net eco_port_closed_next]
set ready_next_new [new_net eco_pl_ready_next]

# port_closed: D = reset | (port_closed & ~copy_load), QN = open
connect $hold_flop  D  $closed_next
connect $hold_flop  QN $open_net
connect $hold_gate  A1 $open_net
connect $hold_gate  A2 $load_net
connect $hold_gate  B1 $reset_bar_net
connect $hold_gate  Y  $closed_next

# The open level crosses the die to the payload port through two buffers.
connect $drive_buf  A  $open_net
connect $drive_buf  Y  $open_drive_net
connect $repeat_buf A  $open_drive_net
connect $repeat_buf Y  $open_west_net

# pl_ready's next state gated by the open level, B inputs left tied low
connect $ready_gate A1 $ready_next_net
connect $ready_gate A2 $open_west_net
connect $ready_gate Y  $ready_next_new
connect $ready_flop D  $ready_next_new

# The spares and tie nets stay held for later changes.
foreach inst $used { $inst setDoNotTouch 1 }
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }
set touched [lsort -unique $touched]

# ============================================================================
# Listing
# ============================================================================

set channel [open $reports/spares_used.tsv w]
puts $channel "spare\tcluster\tkind\tpin\tnet"
foreach spare $spares {
    lassign $spare inst cluster kind
    if {[lsearch -exact $used $inst] < 0} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $channel "[$inst getName]\t$cluster\t$kind\t[[$iterm getMTerm] getName]\t$name"
    }
}
close $channel

# The RTL register that each used spare flop holds, for checks that pair
# registers by name
set channel [open $reports/registers.txt w]
puts $channel "[$hold_flop getName] u_core_port.port_closed"
close $channel

set channel [open $reports/touched_nets.txt w]
foreach net $touched { puts $channel [$net getName] }
close $channel

foreach inst $used { puts "eco2: used [$inst getName] at [centre $inst]" }
puts "eco2: [llength $used] spares used, [llength $touched] nets touched"

# ============================================================================
# Patched database without the touched wires
# ============================================================================

foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $output/patched.def

# ============================================================================
# Scratch routing of the touched nets
# ============================================================================

# Every other net is made special, its wires copied shape by shape, so the
# router treats them as fixed and routes only the touched nets. The scratch
# result is never saved as a database.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set via_box [$via getBBox]
            odb::dbSBox_create $special_wire $via \
                [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as fixed wires"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M4 \
    -output_drc $reports/eco2_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set unrouted {}
foreach net $touched {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} { fail "unrouted: $unrouted" }
write_def $output/scratch.def
puts "eco2: scratch routing written"
