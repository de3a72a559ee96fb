# ============================================================================
# hold_classes.tcl : hold buffers of a database by class
# ============================================================================

proc fail {message} {
    puts "hold_classes: $message"
    exit 1
}

foreach name {DMX_DATABASE DMX_SDC DMX_SHIFT_SDC DMX_OUTPUT DMX_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DMX_DATABASE DMX_SDC DMX_SHIFT_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
file mkdir $::env(DMX_OUTPUT)

# ============================================================================
# Design with both modes
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
if {[catch { read_db $::env(DMX_DATABASE) } message]} { fail "cannot read the database ($message)" }
source $flow_dir/scenes.tcl
source [file join [file dirname [info script]] hold_rules.tcl]

# Placement estimates serve every stage, because a class depends on which
# path a buffer lies on, not on its slack.
estimate_parasitics -placement

set block [ord::get_db_block]
set hold_scenes {func_fast shift_fast}

# ============================================================================
# Chains of hold buffers
# ============================================================================

# Buffers joined by a net fall in one chain, whose tails drive other cells.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { fail "no hold buffer in $::env(DMX_DATABASE)" }

proc chain_root {name} {
    global parent
    while {$parent($name) ne $name} {
        set parent($name) $parent($parent($name))
        set name $parent($name)
    }
    return $name
}

foreach inst $buffers {
    set parent([$inst getName]) [$inst getName]
}
set unwired {}
foreach inst $buffers {
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        lappend unwired $name
        continue
    }
    set driver [net_driver $input]
    if {$driver ne "NULL" && [info exists parent([[$driver getInst] getName])]} {
        set parent([chain_root $name]) [chain_root [[$driver getInst] getName]]
    }
}

set chain_members [dict create]
foreach inst $buffers {
    dict lappend chain_members [chain_root [$inst getName]] $inst
}

# ============================================================================
# Paths through each buffer
# ============================================================================

# Each endpoint's worst path at FF is read once per mode. A buffer that lies
# on none of them is looked up by a path through its own output.
set output_pins [dict create]
foreach inst $buffers {
    set pin [get_pins -quiet [$inst getName]/Y]
    if {[llength $pin]} { dict set output_pins $pin [$inst getName] }
}

proc path_record {scene path_end} {
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    set launch [get_property $path_end startpoint_clock]
    set capture [$path_end target_clk]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    list scene $scene \
        slack [expr {[$path_end slack] * 1e12}] \
        start $start_name \
        end $end_name \
        start_tree [pin_tree $start_name] \
        end_tree [pin_tree $end_name] \
        launch [expr {$launch in {NULL ""} ? "" : [get_name $launch]}] \
        capture [expr {$capture eq "NULL" ? "" : [get_name $capture]}] \
        start_port [$start is_top_level_port] \
        end_port [$end is_top_level_port] \
        start_macro [pin_on_macro $start_name] \
        end_macro [pin_on_macro $end_name]
}

set worst [dict create]
proc keep_worst {name record} {
    global worst
    if {![dict exists $worst $name] || [dict get $record slack] < [dict get $worst $name slack]} {
        dict set worst $name $record
    }
}

foreach scene $hold_scenes {
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -scenes $scene] {
        if {![$path_end is_check] && ![$path_end is_output_delay]} continue
        set hits {}
        foreach pin [[$path_end path] pins] {
            if {[dict exists $output_pins $pin]} { lappend hits [dict get $output_pins $pin] }
        }
        if {![llength $hits]} continue
        set record [path_record $scene $path_end]
        foreach name $hits { keep_worst $name $record }
    }
}

set looked_up 0
foreach inst $buffers {
    set name [$inst getName]
    if {[dict exists $worst $name] || $name in $unwired} continue
    incr looked_up
    foreach scene $hold_scenes {
        foreach path_end [sta::find_timing_paths -path_delay min -through [get_pins $name/Y] \
                              -group_path_count 1 -endpoint_path_count 1 -scenes $scene] {
            keep_worst $name [path_record $scene $path_end]
        }
    }
}

# ============================================================================
# Classes
# ============================================================================

# A chain takes the class of the worst path through any of its buffers.
set counts [dict create]
foreach class $hold_classes {
    dict set counts $class [dict create total 0 BUFx2 0 BUFx4 0 other 0 chains 0 longest 0]
}
set unassigned {}
set table [open $::env(DMX_OUTPUT)/hold_chains.tsv w]
puts $table [join {chain buffers class mode slack_ps launch capture start_tree end_tree startpoint endpoint members} \t]

dict for {root members} $chain_members {
    set record {}
    foreach inst $members {
        set name [$inst getName]
        if {![dict exists $worst $name]} continue
        if {$record eq "" || [dict get $worst $name slack] < [dict get $record slack]} {
            set record [dict get $worst $name]
        }
    }
    set names [lmap inst $members { $inst getName }]
    if {$record eq ""} {
        lappend unassigned {*}$names
        continue
    }
    set class [hold_class $record]
    set mode [expr {[dict get $record scene] eq "shift_fast" ? "shift" : "func"}]
    puts $table [join [list $root [llength $members] [expr {$class eq "" ? "none" : $class}] $mode \
        [format %.1f [dict get $record slack]] [dict get $record launch] [dict get $record capture] \
        [dict get $record start_tree] [dict get $record end_tree] [dict get $record start] [dict get $record end] \
        [join $names ,]] \t]
    if {$class eq ""} {
        lappend unassigned {*}$names
        continue
    }

    dict with counts $class {
        incr total [llength $members]
        incr chains
        set longest [expr {max($longest, [llength $members])}]
        foreach inst $members {
            set master [[$inst getMaster] getName]
            if {[string match BUFx2_* $master]} {
                incr BUFx2
            } elseif {[string match BUFx4_* $master]} {
                incr BUFx4
            } else {
                incr other
            }
        }
    }
}
close $table

# ============================================================================
# Report
# ============================================================================

set report [open $::env(DMX_OUTPUT)/hold_classes.rpt w]
set header [format "%-10s %7s %7s %7s %7s %7s %8s" class buffers BUFx2 BUFx4 other chains longest]
puts $report "Hold buffers of $::env(DMX_DATABASE)"
puts $report ""
puts $report $header
puts $header
set sums [dict create total 0 BUFx2 0 BUFx4 0 other 0 chains 0 longest 0]
foreach class $hold_classes {
    set row [dict get $counts $class]
    set line [format "%-10s %7d %7d %7d %7d %7d %8d" $class {*}[lmap key {total BUFx2 BUFx4 other chains longest} { dict get $row $key }]]
    puts $report $line
    puts $line
    foreach key [dict keys $sums] { dict incr sums $key [dict get $row $key] }
}
set line [format "%-10s %7d %7d %7d %7d %7d" all {*}[lmap key {total BUFx2 BUFx4 other chains} { dict get $sums $key }]]
puts $report $line
puts $line
puts "hold_classes: [llength $buffers] buffers in [dict size $chain_members] chains, $looked_up looked up by their own path"
close $report

if {[llength $unwired]} {
    puts "hold_classes: [llength $unwired] buffers with an open pin: [lrange $unwired 0 19]"
}
if {[llength $unassigned]} {
    puts "hold_classes: [llength $unassigned] buffers in no class: [lrange $unassigned 0 19]"
    fail "[llength $unassigned] buffers could not be assigned"
}
