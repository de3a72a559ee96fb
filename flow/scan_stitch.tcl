# ============================================================================
# scan_stitch.tcl : eight balanced chains by location, with lock-up latches
# ============================================================================

set database [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set chain_count   8
set band_height   5.4
set enable_fanout 24
set latch_master  [$database findMaster DLLx1_ASAP7_75t_R]

# The four clock roots, by the instance that drives each tree
set roots {
    u_clock_gen.u_div2_gate clk_div2
    u_clock_gen.u_div4_gate clk_div4
    u_core_mux              clk_core
    u_hclk_mux              hclk
}

# A dmx_sync instance is named *_sync. Its first flop must end no chain and
# feed no lock-up latch, because the crossing check takes any reader of that
# flop other than the second stage and a scan input for a fault. The SI paths
# are cut off while scan_en is low, but a port and a latch are not.
set first_stage_pattern {_sync\.first_stage}

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# The database leaves the driver of some nets unset, so it is looked up.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# one of the roots above.
proc clock_domain {net} {
    global roots domain_of_net
    set start $net
    while {![info exists domain_of_net($net)]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "clock net [$start getName] has no driver" }
        set inst [$driver getInst]
        set found ""
        foreach {prefix domain} $roots {
            if {[string first $prefix. [$inst getName]] == 0} { set found $domain }
        }
        if {$found ne ""} {
            set domain_of_net($net) $found
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$start getName] reaches $master [$inst getName]"
        }
    }
    set domain_of_net($start) $domain_of_net($net)
}

# Spare cells stay off the chains.
set flops_of_domain [dict create clk_core {} clk_div2 {} clk_div4 {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    dict lappend flops_of_domain [clock_domain [[$inst findITerm CLK] getNet]] $inst
}

# ============================================================================
# Chain plan
# ============================================================================

# The domains are laid end to end, largest first, and the sequence is cut
# into chains whose lengths differ by one flop at most. A chain changes
# clock tree only where a domain ends inside it, so four domains give three
# changes, each bridged by one lock-up latch.
set sizes {}
dict for {domain flops} $flops_of_domain {
    if {[llength $flops]} { lappend sizes [list $domain [llength $flops]] }
}
set queue [lsort -integer -decreasing -index 1 $sizes]
set domain_order [lmap entry $queue { lindex $entry 0 }]
set total  [tcl::mathop::+ {*}[lmap entry $sizes { lindex $entry 1 }]]
set length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

# Pieces of each chain, as {domain count}, and the piece sizes of each domain
set plan {}
set piece_sizes [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set wanted [expr {$length + ($index < $longer)}]
    set pieces {}
    while {$wanted > 0} {
        lassign [lindex $queue 0] domain left
        set taken [expr {min($wanted, $left)}]
        lappend pieces [list $domain $taken]
        dict lappend piece_sizes $domain $taken
        incr wanted -$taken
        if {$taken == $left} {
            set queue [lrange $queue 1 end]
        } else {
            lset queue 0 1 [expr {$left - $taken}]
        }
    }
    lappend plan $pieces
}

# ============================================================================
# Strips and walks
# ============================================================================

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc centre_of {insts} {
    set x_sum 0
    set y_sum 0
    foreach inst $insts {
        incr x_sum [x_of $inst]
        incr y_sum [y_of $inst]
    }
    list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]
}

proc cut {flops counts} {
    set strips {}
    set first 0
    foreach count $counts {
        lappend strips [lrange $flops $first [expr {$first + $count - 1}]]
        incr first $count
    }
    return $strips
}

# Walks a strip as a snake over bands of rows from south to north.
proc snake {strip} {
    global band_height dbu
    set keyed {}
    foreach inst $strip {
        set band [expr {int([y_of $inst] / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -[x_of $inst] : [x_of $inst]}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A domain's flops are cut into strips from west to east, or from east to
# west, one strip for each of its pieces in plan order. Of the choices of
# direction for all domains, the one with the least distance between the
# strip centres that meet at the domain changes is taken, which keeps the
# wires through each latch short.
set sorted [dict create]
foreach domain $domain_order {
    dict set sorted $domain [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} \
        [dict get $flops_of_domain $domain]]
}
set domain_count [llength $domain_order]
set best_gap -1
for {set choice 0} {$choice < (1 << $domain_count)} {incr choice} {
    set gap 0
    set previous {}
    set candidate [dict create]
    for {set position 0} {$position < $domain_count} {incr position} {
        set domain [lindex $domain_order $position]
        set flops [dict get $sorted $domain]
        if {($choice >> $position) & 1} { set flops [lreverse $flops] }
        set strips [cut $flops [dict get $piece_sizes $domain]]
        if {[llength $previous]} {
            incr gap [distance [centre_of $previous] [centre_of [lindex $strips 0]]]
        }
        dict set candidate $domain $strips
        set previous [lindex $strips end]
    }
    if {$best_gap < 0 || $gap < $best_gap} {
        set best_gap $gap
        set strips_of $candidate
    }
}

# Each piece is walked from the end nearer the flop before it, or nearer the
# scan input pin for the first piece of a chain.
set chains {}
set used [dict map {domain strips} $strips_of { expr 0 }]
for {set index 0} {$index < $chain_count} {incr index} {
    set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set from [list [$pin_box xCenter] [$pin_box yCenter]]
    set segments {}
    foreach piece [lindex $plan $index] {
        lassign $piece domain count
        set strip [lindex [dict get $strips_of $domain] [dict get $used $domain]]
        dict incr used $domain
        set walk [snake $strip]
        if {[distance $from [[lindex $walk end] getLocation]] < [distance $from [[lindex $walk 0] getLocation]]} {
            set walk [lreverse $walk]
        }

        # Move the last flop that is no synchronizer first stage to the end.
        for {set last [expr {[llength $walk] - 1}]} {$last >= 0} {incr last -1} {
            if {![regexp $first_stage_pattern [[lindex $walk $last] getName]]} break
        }
        if {$last < 0} { error "a piece of $domain holds only synchronizer first stages" }
        set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]

        lappend segments [list $domain $walk]
        set from [[lindex $walk end] getLocation]
    }
    lappend chains $segments
}

# ============================================================================
# Stitching
# ============================================================================

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(DMX_REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %-36s %s" chain flops latches domains "first / last"]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]

set orphans {}
set latch_total 0
set index 0
foreach segments $chains {

    # Scan input port to the first flop, through a port buffer like every
    # other data input
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
    }
    set first_flop [lindex [lindex $segments 0] 1 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $port_net

    # Kept from the second placement's repair, which had rebuilt one such
    # net with an inverter pair, so the port buffer check found no buffer.
    $port_net setDoNotTouch 1
    set feed [odb::dbNet_create $block "scan_in_buffer_${index}_y"]
    [$buffer findITerm Y] connect $feed
    $buffer setLocation {*}[$first_flop getLocation]
    $buffer setPlacementStatus PLACED

    # Each QN to the next SI; the chain inverts at every flop. Where the
    # clock tree changes, a latch on the launching flop's clock net passes
    # the bit while that clock is low, so the next flop takes it half a
    # period after launch whatever the skew between the two trees.
    set latches 0
    set previous ""
    set flops 0
    set domains {}
    foreach segment $segments {
        lassign $segment domain walk
        if {$previous ne ""} {
            set name "scan_lockup_${index}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $feed
            set feed [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $feed
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr latches
        }
        foreach flop $walk {
            [$flop findITerm SI] connect $feed
            set feed [net_of [$flop findITerm QN] "[$flop getName]_scan_out"]
        }
        set previous [lindex $walk end]
        incr flops [llength $walk]
        lappend domains "$domain [llength $walk]"
    }

    # The last QN replaces the tie on the scan output port, through a buffer
    # of its own so that the port load stays off the functional net.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tie_driver [driver_of $port_net]
    if {$tie_driver ne "NULL"} {
        lappend orphans [[$tie_driver getInst] getName]
        $tie_driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED

    set first [lindex [lindex $segments 0] 1 0]
    puts $report [format "%-6d %6d %8d  %-36s %s / %s" $index $flops $latches [join $domains ", "] \
        [$first getName] [$previous getName]]
    puts "scan: chain $index, $flops flops, [join $domains { > }], [expr {$latches == 1 ? "1 latch" : "$latches latches"}]"
    incr latch_total $latches
    incr index
}
close $report

# The port buffers and tie cells that drove the scan outputs now drive
# nothing, so they go.
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} { set loaded 1 }
        } else {
            lappend inputs $net
        }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} { lappend orphans [[$driver getInst] getName] }
    }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Every scan flop and clock gate test enable hangs on scan_en. The first
# placement has buffered it by fanout alone, in a tree up to a dozen levels
# deep, so that tree is taken down here and its loads are grouped by place
# into clusters of at most 24, each driven by a BUFx4 at the cluster centre,
# level by level until the port drives 24 or fewer.
proc enable_loads {net inversions} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            set inverting [string match INV* $master]
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[enable_loads $output [expr {$inversions + $inverting}]]
            $iterm disconnect
            [$inst findITerm Y] disconnect
            odb::dbNet_destroy $output
            odb::dbInst_destroy $inst
        } else {
            if {$inversions % 2} { error "scan_en reaches [$inst getName] inverted" }
            lappend loads $iterm
        }
    }
    return $loads
}

proc build_level {net level fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $fanout} { return 0 }

    set groups  [expr {int(ceil([llength $loads] / double($fanout)))}]
    set strips  [expr {max(1, int(round(sqrt($groups * 1.6))))}]
    set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
    set loads [lsort -integer -index 0 $loads]
    set count 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set column [lsort -integer -index 1 [lrange $loads [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first $fanout} {
            set cluster [lrange $column $first [expr {$first + $fanout - 1}]]
            set name "scan_enable_tree_${level}_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            set x_sum 0
            set y_sum 0
            foreach load $cluster {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $branch
                incr x_sum $x
                incr y_sum $y
            }
            $buffer setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    return $count
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins [enable_loads $scan_enable 0]
foreach iterm $enable_pins {
    $iterm connect $scan_enable
}
for {set level 1} {[build_level $scan_enable $level $enable_fanout]} {incr level} {}
global_connect

puts "scan: [llength $chains] chains, $latch_total lock-up latches, scan_en to [llength $enable_pins] pins by a tree of [expr {$level - 1}] levels"
