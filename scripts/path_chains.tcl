# ============================================================================
# path_chains.tcl : scan chain classes of the path record
# ============================================================================

# Sourced by path_record.tcl in a shift session.

set scan_data_pin SI

# ============================================================================
# Scan flops, their clocks and branches
# ============================================================================

set clock_of {}
set stream [open $::env(DMX_REGISTER_CLOCKS)]
foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] register clock
    dict lappend clock_of $register $clock
}
close $stream
if {![dict size $clock_of]} { fail "no register clock in $::env(DMX_REGISTER_CLOCKS)" }

set scan_pins [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == $scan_data_pin"]
if {![llength $scan_pins]} { fail "no register has a $scan_data_pin pin" }
set scan_flops {}
foreach pin $scan_pins {
    set instance [instance_of [get_full_name $pin]]
    if {![dict exists $clock_of $instance]} { fail "scan flop $instance has no functional clock" }
    dict set scan_flops $instance [lsort [dict get $clock_of $instance]]
}

# Lock-up latches, the only level-sensitive registers
set lockup_latches {}
foreach cell [all_registers -cells -level_sensitive] {
    dict set lockup_latches [get_full_name $cell] 1
}
set latch_pins [get_pins -quiet -of_objects [all_registers -cells -level_sensitive] -filter "lib_pin_name == D"]

# The branch of a clock pin is the first cell upstream of it that is neither
# a buffer nor an inverter, so a clock gate or a clock multiplexer.
proc branch_of {pin} {
    global branch_of_net
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists branch_of_net($name)]} { return $branch_of_net($name) }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        set branch [get_full_name [lindex [get_ports -of_objects $net] 0]]
    } else {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set branch [branch_of [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            set branch [get_full_name $cell]
        }
    }
    set branch_of_net($name) $branch
}

set branch {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set instance [instance_of [get_full_name $pin]]
    if {[dict exists $scan_flops $instance]} { dict set branch $instance [branch_of $pin] }
}
if {[dict size $branch] != [dict size $scan_flops]} { fail "a scan flop has no edge-triggered clock pin" }

# ============================================================================
# Link classes
# ============================================================================

proc end_kind {instance} {
    if {$instance eq ""} { return port }
    if {[dict exists $::scan_flops $instance]} { return flop }
    if {[dict exists $::lockup_latches $instance]} { return latch }
    return other
}

proc relation {table first second} {
    expr {[dict get $table $first] eq [dict get $table $second] ? "same" : "different"}
}

# Keys of the classes that take a link, and a description of it for a link
# outside them
proc link_classes {start_instance end_instance} {
    set from [end_kind $start_instance]
    set to   [end_kind $end_instance]
    set description "$from to $to"
    set clock ""
    set branch ""
    if {$from eq "flop" && $to eq "flop"} {
        set clock  [relation $::scan_flops $start_instance $end_instance]
        set branch [relation $::branch $start_instance $end_instance]
        append description ", $clock clocks, $branch branches"
    }
    set keys {}
    foreach class $::classes {
        if {[dict get $class from] ne $from || [dict get $class to] ne $to} continue
        if {[dict get $class clock] ni [list "" $clock]} continue
        if {[dict get $class branch] ni [list "" $branch]} continue
        lappend keys [dict get $class key]
    }
    list $keys $description
}

# ============================================================================
# Chain links
# ============================================================================

# A link is the worst path into one scan data pin, one latch data pin or one
# scan output. Each query's worst paths are read before the next query.
proc read_links {to} {
    global links link_count class_paths outside
    set candidates {}
    foreach path_end [find_timing_paths -path_delay $::delay -to $to \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end check_role] in {recovery removal}} continue
        set start_pin [get_full_name [get_property $path_end startpoint]]
        set end_pin   [get_full_name [get_property $path_end endpoint]]
        set start_instance [instance_of $start_pin]
        set end_instance   [instance_of $end_pin]
        set clocks [list [clock_name [get_property $path_end startpoint_clock]] \
                        [clock_name [get_property $path_end endpoint_clock]]]
        set slack [get_property $path_end slack]
        lappend links [list [expr {$start_instance eq "" ? $start_pin : $start_instance}] \
                           [expr {$end_instance eq "" ? $end_pin : $end_instance}] [end_kind $start_instance]]

        lassign [link_classes $start_instance $end_instance] keys description
        if {[llength $keys] > 1} { fail "the link from $start_pin to $end_pin is in classes [join $keys {, }]" }
        if {![llength $keys]} {
            dict lappend outside $description [list $slack $start_pin $end_pin]
            continue
        }
        set key [lindex $keys 0]
        dict incr link_count $key
        dict lappend candidates $key [list $slack $start_pin $end_pin $clocks $path_end]
    }
    dict for {key kept} $candidates {
        set kept [lrange [lsort -real -index 0 $kept] 0 [expr {$::path_count - 1}]]
        foreach entry $kept {
            lassign $entry slack start_pin end_pin clocks path_end
            dict lappend class_paths $key \
                [list $slack $start_pin $end_pin $clocks [path_figures $path_end $start_pin $end_pin]]
        }
    }
}

set scan_outputs [get_ports -quiet {scan_out[*]}]
if {![llength $scan_outputs]} { fail "the design has no scan_out port" }
set output_names [lmap port $scan_outputs { get_full_name $port }]

foreach class $classes {
    set selection "[dict get $class from] to [dict get $class to]"
    foreach {side plural} {clock clocks branch branches} {
        if {[dict get $class $side] ne ""} { append selection ", [dict get $class $side] $plural" }
    }
    emit class [dict get $class key] [dict get $class label] scan_clk scan_clk $selection -
}

# The chains are traced through the setup links, and the hold links must
# join the same ends.
set links_of {}
foreach {check delay} $checks {
    set links {}
    set link_count {}
    foreach class $classes {
        dict set link_count [dict get $class key] 0
    }
    set class_paths {}
    set outside {}

    read_links $scan_pins
    if {[llength $latch_pins]} { read_links $latch_pins }
    read_links $scan_outputs
    dict set links_of $check [lsort $links]

    foreach class $classes {
        set key [dict get $class key]
        if {![dict get $link_count $key]} {
            puts "path_record: class $key takes no chain link in $check"
            incr misses
            continue
        }
        set paths [lrange [lsort -real -index 0 [dict get $class_paths $key]] 0 [expr {$path_count - 1}]]
        emit_paths $key $paths
        emit links $check $key [dict get $link_count $key]
    }

    dict for {description found} $outside {
        lassign [lindex [lsort -real -index 0 $found] 0] slack start_pin end_pin
        emit outside $check $description [llength $found] [format %.1f $slack] $start_pin $end_pin
    }
}
if {[dict get $links_of setup] ne [dict get $links_of hold]} {
    fail "the setup and hold links of the chains join different ends"
}
set links [dict get $links_of setup]

# ============================================================================
# Chains
# ============================================================================

# The links are followed from each scan input, through any element that is
# no scan flop. Every scan flop and lock-up latch must be reached exactly
# once, and every chain must end on a scan output.
set next {}
set inputs {}
foreach link $links {
    lassign $link from to kind
    if {[dict exists $next $from]} { fail "$from starts two chain links, to [dict get $next $from] and $to" }
    dict set next $from $to
    if {$kind eq "port"} { lappend inputs $from }
}
if {![llength $inputs]} { fail "no chain link starts at a port" }

set chained 0
set seen {}
foreach input [lsort -dictionary $inputs] {
    set flops 0
    set chain_clocks {}
    set node $input
    while {[dict exists $next $node]} {
        set node [dict get $next $node]
        if {[dict exists $seen $node]} { fail "the chain from $input meets $node a second time" }
        dict set seen $node 1
        if {![dict exists $scan_flops $node]} continue
        incr flops
        foreach clock [dict get $scan_flops $node] {
            if {$clock ni $chain_clocks} { lappend chain_clocks $clock }
        }
    }
    if {$node ni $output_names} {
        fail "the chain from $input stops at $node"
    }
    emit chain $input $node $flops [join $chain_clocks " "]
    incr chained $flops
}
foreach latch [dict keys $lockup_latches] {
    if {![dict exists $seen $latch]} { fail "lock-up latch $latch is on no chain" }
}
if {$chained != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - $chained}] of [dict size $scan_flops] scan flops are on no chain"
}
emit scan_flops [dict size $scan_flops]
