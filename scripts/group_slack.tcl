# ============================================================================
# group_slack.tcl : setup slack by interface and clock at SS
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
read_spef $::env(DMX_INPUT)/marietta_dmx.spef
set ::clock_tree_built $::env(DMX_CLOCKS_BUILT)
read_sdc $::env(DMX_SDC)

# ============================================================================
# Groups
# ============================================================================

# Ports first, so that a port path is counted with its interface and not
# with the clock that captures it.
set port_groups {
    converter {dac_*}
    payload   {pl_*}
    host      {ahb_* hresetn}
}
dict for {name patterns} $port_groups {
    set ports [get_ports $patterns]
    group_path -name $name -from $ports
    group_path -name $name -to $ports
}
set register_groups {}
foreach clock {clk_core clk_div2 clk_div4 hclk} {
    group_path -name $clock -from [get_clocks $clock] -to [get_clocks $clock]
    lappend register_groups $clock
}
foreach from {clk_core clk_div2 clk_div4} {
    foreach to {clk_core clk_div2 clk_div4} {
        if {$from ne $to} { group_path -name crossing -from [get_clocks $from] -to [get_clocks $to] }
    }
}

# ============================================================================
# Slack
# ============================================================================

set_cmd_units -time ns
puts [format "%-10s %10s %12s %9s" group "wns (ps)" "tns (ps)" failing]
foreach group [concat [dict keys $port_groups] $register_groups crossing] {
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[get_property $path slack] * 1e3}]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-10s %10.1f %12.1f %9d" $group $worst $total $failing]
}
