# ============================================================================
# hold_rules.tcl : classes of hold paths, by their ends and clocks
# ============================================================================

set hold_classes {scan port macro host_reset crossing other}
set related_clocks {clk_core clk_div2 clk_div4}

# Roots of the functional clock trees, by the instance that drives each
set clock_roots {
    u_clock_gen.u_div2_gate clk_div2
    u_clock_gen.u_div4_gate clk_div4
    u_core_mux              clk_core
    u_hclk_mux              hclk
}

# Registers whose outputs carry a released reset or a synchronized level
set reset_sources {u_reset_sync.* u_reset_control.* *_sync.second_stage*}

# Host and reset paths end in these units.
set host_reset_targets {u_core_port.* u_reset_control.*}

# ============================================================================
# Functional clock of a register
# ============================================================================

# In shift mode every register runs on the scan clock, so a path is judged
# by the functional trees of its two registers, found by walking back from
# the clock pin through buffers, inverters and clock gates.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tree_of_net {net} {
    global clock_roots tree_of
    set walked {}
    set found ""
    while {$net ne "NULL"} {
        if {[info exists tree_of($net)]} {
            set found $tree_of($net)
            break
        }
        lappend walked $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        foreach {prefix clock} $clock_roots {
            if {[string first $prefix. [$inst getName]] == 0 || [$inst getName] eq $prefix} { set found $clock }
        }
        if {$found ne ""} break
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach step $walked {
        set tree_of($step) $found
    }
    return $found
}

proc pin_instance {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return NULL }
    [ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]
}

proc pin_on_macro {pin_name} {
    set inst [pin_instance $pin_name]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# The tree of a pin's register or latch; empty for a port, a macro or a
# pin whose cell has no clock pin.
proc pin_tree {pin_name} {
    set inst [pin_instance $pin_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return "" }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
    tree_of_net [$clock_pin getNet]
}

# ============================================================================
# Class of a path
# ============================================================================

proc scan_data_pin {name} {
    expr {[string match */SI $name] || [string match scan_lockup_*/D $name] || [string match scan_out* $name]}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The first class that fits wins, in the order of hold_classes. A record is
# a dict with start, end, start_tree, end_tree, start_port, end_port,
# start_macro and end_macro.
proc hold_class {record} {
    global related_clocks reset_sources host_reset_targets
    dict with record {}
    if {[scan_data_pin $end] && !$start_port} { return scan }
    if {$start_port || $end_port} { return port }
    if {$start_macro || $end_macro} { return macro }
    if {$start_tree eq "" || $end_tree eq ""} { return "" }
    if {$start_tree eq "hclk" || $end_tree eq "hclk"} { return host_reset }
    if {[matches_any $end $host_reset_targets] && [matches_any $start $reset_sources]} { return host_reset }
    if {$start_tree in $related_clocks && $end_tree in $related_clocks && $start_tree ne $end_tree} { return crossing }
    return other
}
