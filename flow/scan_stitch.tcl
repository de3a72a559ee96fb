# ============================================================================
# scan_stitch.tcl : eight chains by clock domain and location
# ============================================================================

set database [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 5.4
set enable_fanout 24

# The four clock roots, by the instance that drives each tree
set roots {
    u_clock_gen.u_div2_gate clk_div2
    u_clock_gen.u_div4_gate clk_div4
    u_core_mux              clk_core
    u_hclk_mux              hclk
}

# A dmx_sync instance is named *_sync. Its first flop must not end a chain,
# because the last QN of a chain drives a port, and the crossing check takes
# a second reader of a synchronizer's first flop for a fault. Inside a chain
# the SI paths are cut off while scan_en is low.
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

set flops_of_domain [dict create clk_core {} clk_div2 {} clk_div4 {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    dict lappend flops_of_domain [clock_domain [[$inst findITerm CLK] getNet]] $inst
}

# ============================================================================
# Chains per domain
# ============================================================================

# Every domain gets one chain, and the others go one at a time to the domain
# with the longest chains.
set chains_of_domain [dict map {domain flops} $flops_of_domain { expr {[llength $flops] ? 1 : 0} }]
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of_domain]]}]
for {} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $flops_of_domain {
        set chains [dict get $chains_of_domain $domain]
        if {$chains && [llength $flops] / double($chains) > $longest_length} {
            set longest $domain
            set longest_length [expr {[llength $flops] / double($chains)}]
        }
    }
    dict incr chains_of_domain $longest
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# A domain's flops are cut into strips of equal count from west to east, one
# strip per chain, and each strip is walked as a snake over bands of rows.
set chains {}
dict for {domain flops} $flops_of_domain {
    set count [dict get $chains_of_domain $domain]
    if {!$count} continue
    set flops  [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $flops]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set strip [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set keyed {}
        foreach inst $strip {
            set band [expr {int([y_of $inst] / ($band_height * $dbu))}]
            set along [expr {$band % 2 ? -[x_of $inst] : [x_of $inst]}]
            lappend keyed [list $band $along $inst]
        }
        set chain [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

        # Move the last flop that is no synchronizer first stage to the end.
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {![regexp $first_stage_pattern [[lindex $chain $last] getName]]} break
        }
        if {$last < 0} { error "chain of $domain holds only synchronizer first stages" }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list $domain $chain]
    }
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
puts $report [format "%-6s %-9s %6s  %-40s %s" chain domain flops first last]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]

set orphans {}
set index 0
foreach entry $chains {
    lassign $entry domain chain

    # Scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    [[lindex $chain 0] findITerm SI] connect $net

    # Each QN to the next SI; the chain inverts at every flop.
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        set net [net_of [$previous findITerm QN] "[$previous getName]_scan_out"]
        [[lindex $chain $position] findITerm SI] connect $net
    }

    # The last QN replaces the tie on the scan output port, through a buffer
    # of its own so that the port load stays off the functional net.
    set last [lindex $chain end]
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tie_driver [driver_of $port_net]
    if {$tie_driver ne "NULL"} {
        lappend orphans [[$tie_driver getInst] getName]
        $tie_driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [net_of [$last findITerm QN] "[$last getName]_scan_out"]
    [$buffer findITerm Y] connect $port_net
    set location [$last getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %-9s %6d  %-40s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [$last getName]]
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

puts "scan: [llength $chains] chains, scan_en to [llength $enable_pins] pins by a tree of [expr {$level - 1}] levels"
