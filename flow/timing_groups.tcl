# ============================================================================
# timing_groups.tcl : worst slack of each timing group
# ============================================================================

proc fail {message} {
    puts "timing_groups: $message"
    exit 1
}

# The flow view loads the final database and the four scenes of the flow
# in one session, as the finish stage times them. The corner view loads one
# mode at one corner from a netlist, a SPEF and constraints, as sign-off
# does.
if {![info exists ::env(DMX_VIEW)]} { fail "DMX_VIEW is not set" }
switch -- $::env(DMX_VIEW) {
    flow    { set needed {DMX_DATABASE DMX_SPEF DMX_SDC DMX_SHIFT_SDC DMX_THREADS} }
    corner  { set needed {DMX_MODE DMX_CORNER DMX_LIBRARIES DMX_NETLIST DMX_SPEF DMX_SDC DMX_THREADS} }
    default { fail "DMX_VIEW $::env(DMX_VIEW) is neither flow nor corner" }
}
foreach name [concat $needed DMX_TABLE DMX_LABEL] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DMX_DATABASE DMX_SPEF DMX_SDC DMX_SHIFT_SDC DMX_LIBRARIES DMX_NETLIST} {
    if {$name ni $needed} continue
    foreach file $::env($name) {
        if {![file readable $file]} { fail "cannot read $file" }
    }
}

# ============================================================================
# Design
# ============================================================================

if {$::env(DMX_VIEW) eq "flow"} {
    set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
    source $flow_dir/setup.tcl
    if {[catch {
        read_db $::env(DMX_DATABASE)
        source $flow_dir/scenes.tcl
        read_spef $::env(DMX_SPEF)
        read_constraints

        # A load that the constraints set after the parasitics is timed
        # wrongly until they are read again.
        if {[info exists ::env(DMX_SPEF_AGAIN)] && $::env(DMX_SPEF_AGAIN)} { read_spef $::env(DMX_SPEF) }
    } message]} { fail "cannot load the design ($message)" }
    set sessions {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {![regexp {^(func|shift)_(slow|typical|fast)$} $scene -> mode corner]} {
            fail "scene $scene names no mode and corner"
        }
        lappend sessions $mode [dict get {slow SS typical TT fast FF} $corner] $scene
    }
} else {
    set channel [open $::env(DMX_LIBRARIES)]
    set libraries [split [string trim [read $channel]] \n]
    close $channel
    sta::set_thread_count $::env(DMX_THREADS)

    # The mean clock arrival of the port budgets leaves the macros out only
    # where the session knows them as blocks, from their LEF. A timer
    # session without them counted the scan clock's macro pins and shifted
    # the shift mode's port budgets by up to 1.8 ps at TT.
    if {[info commands ::ord::get_db] eq ""} { fail "the corner view needs a session that reads LEF" }
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    if {[catch {
        foreach library $libraries { read_liberty $library }
        read_verilog $::env(DMX_NETLIST)
        link_design marietta_dmx
        read_spef $::env(DMX_SPEF)
        set ::clock_tree_built 1

        # Sign-off writes its effective constraints in ns, where the
        # project's own files are in the library unit, ps.
        if {[info exists ::env(DMX_SDC_UNIT)] && $::env(DMX_SDC_UNIT) eq "ns"} {
            set_cmd_units -time ns -capacitance fF
        }
        foreach sdc $::env(DMX_SDC) { read_sdc $sdc }

        # Sign-off also times recovery, removal and inferred clock gating.
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1
    } message]} { fail "cannot load the design ($message)" }
    set sessions [list $::env(DMX_MODE) $::env(DMX_CORNER) ""]
}

# ============================================================================
# Groups
# ============================================================================

set macro_instances {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^fake(ram|regfile)_} [get_property $cell ref_name]]} {
        dict set macro_instances [get_full_name $cell] 1
    }
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return "" }
    string range $pin_name 0 [expr {$slash - 1}]
}

proc port_group {port direction} {
    foreach {pattern name} {
        dac_* converter  pl_* payload  ahb_* host  hresetn host
        rst_core_n reset  scan_* test  test_mode test
    } {
        if {[string match $pattern $port]} { return "$name ${direction}s" }
    }
    fail "port $port belongs to no interface"
}

# A path counts with the port at its start or end, then with the macro at
# its start or end, then with its clocks. Checks other than setup and hold
# carry their kind.
proc timing_group {role start_pin end_pin launch capture} {
    set start_instance [instance_of $start_pin]
    set end_instance [instance_of $end_pin]
    set clocks [expr {$launch eq $capture ? $launch : "$launch to $capture"}]
    if {$start_instance eq ""} {
        set group [port_group $start_pin input]
    } elseif {$end_instance eq ""} {
        set group [port_group $end_pin output]
    } elseif {[dict exists $::macro_instances $start_instance]} {
        set group "macro outputs, $clocks"
    } elseif {[dict exists $::macro_instances $end_instance]} {
        set group "macro inputs, $clocks"
    } else {
        set group $clocks
    }
    if {$role ni {setup hold output_setup output_hold}} { set group "$role, $group" }
    return $group
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "none" }
    get_name $clock
}

# ============================================================================
# Census
# ============================================================================

set table [open $::env(DMX_TABLE).part w]
puts $table [join {label mode corner check group worst_ps endpoint startpoint endpoints failing} \t]
set ends ""
if {[info exists ::env(DMX_ENDPOINTS)] && $::env(DMX_ENDPOINTS) ne ""} {
    set ends [open $::env(DMX_ENDPOINTS).part w]
    puts $ends [join {mode corner check role endpoint startpoint group slack_ps} \t]
}
set rows 0
set negative {}

# An own aim for one group, as GROUP:PS, such as the converter window
set aim_group ""
set aim 0.0
set short {}
set seen {}
if {[info exists ::env(DMX_AIM)] && $::env(DMX_AIM) ne ""} {
    if {![regexp {^([^:]+):(-?[0-9.]+)$} $::env(DMX_AIM) -> aim_group aim]} { fail "DMX_AIM $::env(DMX_AIM) is not GROUP:PS" }
}
foreach {mode corner scene} $sessions {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach {delay check} {max setup min hold} {
        set census {}
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 \
                              -endpoint_path_count 1 {*}$options] {
            set slack [$path_end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e-3} continue
            set start_pin [get_full_name [get_property $path_end startpoint]]
            set end_pin [get_full_name [get_property $path_end endpoint]]
            set group [timing_group [$path_end check_role] $start_pin $end_pin \
                           [clock_name [get_property $path_end startpoint_clock]] \
                           [clock_name [get_property $path_end endpoint_clock]]]
            set slack [expr {$slack * 1e12}]
            if {$ends ne ""} {
                puts $ends [join [list $mode $corner $check [$path_end check_role] $end_pin $start_pin $group \
                                      [format %.3f $slack]] \t]
            }
            if {![dict exists $census $group]} { dict set census $group [list $slack $end_pin $start_pin 0 0] }
            lassign [dict get $census $group] worst worst_end worst_start count failing
            if {$slack < $worst} { lassign [list $slack $end_pin $start_pin] worst worst_end worst_start }
            if {$slack < 0} { incr failing }
            dict set census $group [list $worst $worst_end $worst_start [incr count] $failing]
        }
        if {![dict size $census]} { fail "no $check path in mode $mode at $corner" }
        foreach group [lsort [dict keys $census]] {
            dict set seen $group 1
            lassign [dict get $census $group] worst worst_end worst_start count failing
            puts $table [join [list $::env(DMX_LABEL) $mode $corner $check $group [format %.2f $worst] \
                                   $worst_end $worst_start $count $failing] \t]
            incr rows
            if {$worst < 0} { lappend negative [format "%s %s %s %s: %.1f ps at %s" $mode $corner $check $group $worst $worst_end] }
            if {$group eq $aim_group && $worst < $aim} {
                lappend short [format "%s %s %s %s: %.1f ps at %s" $mode $corner $check $group $worst $worst_end]
            }
        }
        puts [format "timing_groups: %s %s %s, %d groups" $mode $corner $check [dict size $census]]
    }
}
close $table
file rename -force $::env(DMX_TABLE).part $::env(DMX_TABLE)
if {$ends ne ""} {
    close $ends
    file rename -force $::env(DMX_ENDPOINTS).part $::env(DMX_ENDPOINTS)
}
puts "timing_groups: $rows rows written to $::env(DMX_TABLE)"

# Slew, capacitance and fanout violators, which sign-off's electrical check
# judges
if {[info exists ::env(DMX_ELECTRICAL)] && $::env(DMX_ELECTRICAL) ne ""} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(DMX_ELECTRICAL)
}

# The finish stage stops on a negative slack, and on a group under its aim.
set failures {}
if {[info exists ::env(DMX_NEGATIVE)] && $::env(DMX_NEGATIVE) eq "fail" && [llength $negative]} {
    foreach line $negative { puts "timing_groups: negative slack, $line" }
    lappend failures "[llength $negative] groups with negative slack"
}
if {$aim_group ne "" && ![dict exists $seen $aim_group]} { lappend failures "no group $aim_group for its aim" }
if {[llength $short]} {
    foreach line $short { puts "timing_groups: under the $aim ps aim, $line" }
    lappend failures "[llength $short] checks of $aim_group under $aim ps"
}
if {[llength $failures]} { fail [join $failures {, }] }
