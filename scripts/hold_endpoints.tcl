# ============================================================================
# hold_endpoints.tcl : hold slack of every endpoint at FF, for comparison
# ============================================================================

proc fail {message} {
    puts "hold_endpoints: $message"
    exit 1
}

# The flow view loads the four scenes of the flow in one session, the
# corner view one corner and one mode with a SPEF, as sign-off does.
if {![info exists ::env(DMX_VIEW)]} { fail "DMX_VIEW is not set" }
switch -- $::env(DMX_VIEW) {
    flow    { set needed {DMX_DATABASE DMX_SDC DMX_SHIFT_SDC DMX_ESTIMATE DMX_THREADS} }
    corner  { set needed {DMX_MODE DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC} }
    default { fail "DMX_VIEW $::env(DMX_VIEW) is neither flow nor corner" }
}
foreach name [concat $needed DMX_TABLE] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DMX_DATABASE DMX_SDC DMX_SHIFT_SDC DMX_LIBRARIES DMX_NETLIST DMX_SPEF} {
    if {$name in $needed && ![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# ============================================================================
# Design
# ============================================================================

if {$::env(DMX_VIEW) eq "flow"} {
    set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
    source $flow_dir/setup.tcl
    if {[catch { read_db $::env(DMX_DATABASE) } message]} { fail "cannot read the database ($message)" }
    source $flow_dir/scenes.tcl
    source [file join [file dirname [info script]] hold_rules.tcl]

    # The route stage's layers and adjustments, so that its estimate is
    # made from routes like its own
    switch -- $::env(DMX_ESTIMATE) {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            # A routed database keeps its wires out of global routing, so
            # they are dropped in this session.
            foreach net [[ord::get_db_block] getNets] {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            set_routing_layers -signal M2-M7 -clock M4-M7
            set_global_routing_layer_adjustment M2-M3 0.35
            set_global_routing_layer_adjustment M4-M7 0.25
            global_route -congestion_iterations 100
            estimate_parasitics -global_routing
        }
        default { fail "DMX_ESTIMATE $::env(DMX_ESTIMATE) is neither placement nor global_routing" }
    }

    # As the stages do before they repair
    if {[info commands read_constraints] ne ""} { read_constraints }
    if {[info exists ::env(DMX_REPAIR_TIMING)] && $::env(DMX_REPAIR_TIMING) ne ""} { source $::env(DMX_REPAIR_TIMING) }
    set sessions {func func_fast shift shift_fast}
} else {
    set channel [open $::env(DMX_LIBRARIES)]
    set libraries [split [string trim [read $channel]] \n]
    close $channel
    if {[catch {
        foreach library $libraries { read_liberty $library }
        read_verilog $::env(DMX_NETLIST)
        link_design marietta_dmx
        read_spef $::env(DMX_SPEF)
        set ::clock_tree_built 1

        # Sign-off writes its effective SDC in ns, where the project's own
        # files are in the library unit, ps.
        if {[info exists ::env(DMX_SDC_UNIT)] && $::env(DMX_SDC_UNIT) eq "ns"} {
            set_cmd_units -time ns -capacitance fF
        }
        read_sdc $::env(DMX_SDC)
    } message]} { fail "cannot load the design ($message)" }
    set sessions [list $::env(DMX_MODE) ""]
}

# ============================================================================
# Endpoints
# ============================================================================

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

set table [open $::env(DMX_TABLE) w]
set columns {mode endpoint startpoint launch capture slack arrival required launch_latency capture_latency hold_time}
if {$::env(DMX_VIEW) eq "flow"} { lappend columns start_tree end_tree class }
puts $table [join $columns \t]

set total 0
foreach {mode scene} $sessions {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000000 {*}$options] {
        if {![$path_end is_check] && ![$path_end is_output_delay]} continue
        set start [get_property $path_end startpoint]
        set end [$path_end pin]
        set launch [get_property $path_end startpoint_clock]
        set capture [$path_end target_clk]
        set start_path [[$path_end path] start_path]
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set row [list $mode $end_name $start_name \
            [expr {$launch in {NULL ""} ? "" : [get_name $launch]}] \
            [expr {$capture eq "NULL" ? "" : [get_name $capture]}] \
            [ps [$path_end slack]] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
            [expr {$start_path eq "NULL" ? "" : [ps [$start_path arrival]]}] \
            [ps [$path_end target_clk_delay]] [ps [$path_end margin]]]
        if {$::env(DMX_VIEW) eq "flow"} {
            set record [dict create start $start_name end $end_name \
                start_tree [pin_tree $start_name] end_tree [pin_tree $end_name] \
                start_port [$start is_top_level_port] end_port [$end is_top_level_port] \
                start_macro [pin_on_macro $start_name] end_macro [pin_on_macro $end_name]]
            set class [hold_class $record]
            lappend row [dict get $record start_tree] [dict get $record end_tree] [expr {$class eq "" ? "none" : $class}]
        }
        puts $table [join $row \t]
        incr total
    }
}
close $table
puts "hold_endpoints: $total endpoints written to $::env(DMX_TABLE)"
if {!$total} { fail "no hold endpoint was found" }
