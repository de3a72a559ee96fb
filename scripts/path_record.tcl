# ============================================================================
# path_record.tcl : worst routed paths by clock and crossing class
# ============================================================================

set path_count 5

proc fail {message} {
    puts "path_record: $message"
    exit 1
}

if {![info exists ::env(DMX_MODE)]} { fail "DMX_MODE is not set" }
set mode $::env(DMX_MODE)
switch -- $mode {
    func {
        set clocks {clk_core clk_div2 clk_div4 hclk}
        set mode_inputs {DMX_PATH_CLASSES}
        set class_file_name DMX_PATH_CLASSES
    }
    shift {
        set clocks {scan_clk}
        set mode_inputs {DMX_CHAIN_CLASSES DMX_LIBRARIES DMX_REGISTER_CLOCKS}
        set class_file_name DMX_CHAIN_CLASSES
    }
    default { fail "mode $mode is neither func nor shift" }
}

foreach name [list DMX_CORNER DMX_NETLIST DMX_SPEF DMX_SDC DMX_OUTPUT DMX_THREADS {*}$mode_inputs] {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name [list DMX_NETLIST DMX_SPEF DMX_SDC {*}$mode_inputs] {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
if {![file isdirectory $::env(DMX_OUTPUT)]} { fail "no folder $::env(DMX_OUTPUT)" }

# Setup and hold are both read at each corner, one corner to a session.
set corner $::env(DMX_CORNER)
switch -- $corner {
    slow    { set process SS }
    typical { set process TT }
    fast    { set process FF }
    default { fail "corner $corner is not slow, typical or fast" }
}
set checks {setup max hold min}

# ============================================================================
# Crossing and chain classes
# ============================================================================

# path_class KEY LABEL LAUNCH CAPTURE ?-start PATTERN? ?-end PATTERN?
#            ?-either PATTERN? ?-none? ?-no_hold?
set classes {}
proc path_class {key label launch capture args} {
    set class [dict create key $key label $label launch $launch capture $capture \
                   start "" end "" either "" none 0 no_hold 0]
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -start - -end - -either {
                set args [lassign $args pattern]
                dict set class [string range $option 1 end] $pattern
            }
            -none    { dict set class none 1 }
            -no_hold { dict set class no_hold 1 }
            default  { fail "class $key: unknown option $option" }
        }
    }
    lappend ::classes $class
}

# chain_class KEY LABEL -from port|flop|latch -to port|flop|latch ?-clock same|different?
#             ?-branch same|different?
proc chain_class {key label args} {
    set class [dict create key $key label $label from "" to "" clock "" branch ""]
    if {[llength $args] % 2} { fail "class $key: an option has no value" }
    foreach {option value} $args {
        switch -- $option {
            -from - -to {
                if {$value ni {port flop latch}} { fail "class $key: $option takes port, flop or latch" }
            }
            -clock - -branch {
                if {$value ni {same different}} { fail "class $key: $option takes same or different" }
            }
            default { fail "class $key: unknown option $option" }
        }
        dict set class [string range $option 1 end] $value
    }
    if {[dict get $class from] eq "" || [dict get $class to] eq ""} {
        fail "class $key: -from and -to are both needed"
    }
    set flops [expr {[dict get $class from] eq "flop" && [dict get $class to] eq "flop"}]
    if {!$flops && ([dict get $class clock] ne "" || [dict get $class branch] ne "")} {
        fail "class $key: -clock and -branch compare two flops"
    }
    lappend ::classes $class
}

# Each mode's class file may use only its own command.
if {$mode eq "func"} { rename chain_class "" } else { rename path_class "" }
if {[catch { source $::env($class_file_name) } message]} {
    fail "cannot read the classes ($message)"
}
if {![llength $classes]} { fail "no class in $::env($class_file_name)" }

# ============================================================================
# Design at one corner
# ============================================================================

# Shift mode reads the listed copies of the libraries, whose clock gates
# keep their CLK to GCLK arc with the test enable held at 1. The kit's own
# views make that arc conditional, and every register behind a clock gate
# would go untimed.
if {$mode eq "func"} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib]
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${process}_nldm_220122 SIMPLE_${vt}_${process}_nldm_211120 \
                           AO_${vt}_${process}_nldm_211120 OA_${vt}_${process}_nldm_211120] {
            lappend libraries $lib_dir/asap7sc7p5t_$group.lib.gz
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        lappend libraries $lib_dir/$macro.lib
    }
} else {
    set stream [open $::env(DMX_LIBRARIES)]
    set libraries [split [string trim [read $stream]] \n]
    close $stream
    if {![string match *_${process}_* [lindex $libraries 0]]} {
        fail "$::env(DMX_LIBRARIES) does not list the $process libraries"
    }
}

# The mean clock arrival of the port budgets leaves the macros out only
# where the session knows them as blocks, from their LEF, as sign-off's
# sessions do. Without them the scan clock's macro pins were counted and the
# shift mode's port budgets moved by up to 1.8 ps at TT.
if {[info commands ::ord::get_db] eq ""} { fail "the record needs a session that reads LEF" }
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

sta::set_thread_count $::env(DMX_THREADS)
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $::env(DMX_NETLIST)
    link_design marietta_dmx
    set ::clock_tree_built 1
    read_spef $::env(DMX_SPEF)
    read_sdc $::env(DMX_SDC)
} message]} {
    fail "cannot load the design ($message)"
}

foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} { fail "the constraints define no clock $clock" }
}

# Every path is reported with its clock trees and input pins, so that the
# arrivals and the wire and cell delays can be read off the report.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 0 0 0 0 0
sta::set_report_path_digits 2

set output_lines {}
proc emit {args} { lappend ::output_lines [join $args \t] }

set output_base $::env(DMX_OUTPUT)/[expr {$mode eq "func" ? "paths" : "shift"}]_$corner
file delete -force $output_base.tsv
set report_file [open $output_base.rpt w]

# ============================================================================
# Path figures
# ============================================================================

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return "" }
    string range $pin_name 0 [expr {$slash - 1}]
}

# Reads one path report. Times are in ps. The launch and capture arrivals are
# those at the register clock pins, counted from each clock edge, and are
# empty where the path starts or ends at a port or where a max-delay bound
# ignores the clock latency.
proc path_figures {path_end start_pin end_pin} {
    with_output_to_variable text [list sta::report_path_end $path_end]
    puts $::report_file $text

    set number {(-?[0-9.]+)}
    set launch_edges {}
    set capture_edges {}
    set pins {}
    set arrival ""
    set bound ""
    set pessimism 0.0
    set capture_pins {}
    foreach line [split $text \n] {
        if {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> delay time]} {
            if {$arrival eq ""} { lappend launch_edges $time } else { lappend capture_edges $time }
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(\\^|v)\\s+(\\S+)\\s+\\((\[^)\]*)\\)" \
                       $line -> delay time transition pin cell]} {
            if {$arrival eq ""} {
                lappend pins [list $pin $cell $delay $time]
            } else {
                lappend capture_pins [list $pin $time]
            }
        } elseif {$arrival eq "" && [regexp "^\\s*$number\\s+data arrival time" $line -> value]} {
            set arrival $value
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(max|min)_delay" $line -> delay value]} {
            set bound $value
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> value]} {
            set pessimism $value
        }
    }
    if {$arrival eq ""} { error "no data arrival in the report of $end_pin" }

    set start_index [lsearch -exact -index 0 $pins $start_pin]
    if {$start_index < 0} { error "start pin $start_pin not in its report" }
    if {[lindex $pins end 0] ne $end_pin} { error "end pin $end_pin not last in its report" }

    # Launch clock pin and clock-to-output (or macro access) time
    set launch_edge 0.0
    set launch ""
    set clock_to_output ""
    set start_instance [instance_of $start_pin]
    if {$start_instance ne "" && $start_index > 0} {
        lassign [lindex $pins [expr {$start_index - 1}]] clock_pin - - clock_time
        if {[instance_of $clock_pin] ne $start_instance} {
            error "no clock pin ahead of $start_pin in its report"
        }
        set clock_to_output [expr {[lindex $pins $start_index 3] - $clock_time}]
        if {[llength $launch_edges]} {
            set launch_edge [lindex $launch_edges 0]
            set launch [expr {$clock_time - $launch_edge}]
        }
    } elseif {[llength $launch_edges]} {
        set launch_edge [lindex $launch_edges 0]
    }

    # Data path after the start pin. An input pin line carries the wire
    # delay and the output pin line of the same instance the cell delay.
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous $start_instance
    foreach entry [lrange $pins [expr {$start_index + 1}] end] {
        lassign $entry pin cell delay
        set instance [instance_of $pin]
        if {$instance ne "" && $instance eq $previous} {
            incr cells
            if {[regexp {^(BUF|HB)} $cell]} { incr buffers }
            set cell_delay [expr {$cell_delay + $delay}]
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous $instance
    }

    # Capture clock pin and the time between the edges
    set capture ""
    set window ""
    set end_instance [instance_of $end_pin]
    if {$bound ne ""} {
        set window $bound
    } elseif {[llength $capture_edges]} {
        set capture_edge [lindex $capture_edges 0]
        set window [expr {$capture_edge - $launch_edge}]
        if {$end_instance ne ""} {
            lassign [lindex $capture_pins end] capture_pin capture_time
            if {[instance_of $capture_pin] ne $end_instance} {
                error "no capture clock pin for $end_pin in its report"
            }
            set capture [expr {$capture_time - $capture_edge}]
        }
    } else {
        error "no capture clock in the report of $end_pin"
    }

    set figures [list $launch $capture $window [expr {$arrival - $launch_edge}] \
                     $clock_to_output $cells $buffers $cell_delay $wire_delay $pessimism]
    lmap value $figures { expr {$value eq "" ? "-" : [format %.1f $value]} }
}

# ============================================================================
# Path search
# ============================================================================

set sequential_cells {}
foreach cell [all_registers -cells] {
    lappend sequential_cells [list [get_full_name $cell] $cell]
}

proc cells_matching {pattern} {
    set found {}
    foreach entry $::sequential_cells {
        if {[string match $pattern [lindex $entry 0]]} { lappend found [lindex $entry 1] }
    }
    return $found
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "" }
    get_name $clock
}

set level_sensitive {}
foreach cell [all_registers -cells -level_sensitive] {
    dict set level_sensitive [get_full_name $cell] 1
}

# Start points as timer options, one query for each list. Registers and
# macros are named by their output pins. A -from on the cells seeds a
# filtered search at their clock pins, and at SS on the release 1.6 layout
# the search seeded at u_front_end.u_fifo.published_pointer[5] never ended.
# A latch stays in -from, because a path through its output may start
# upstream of the latch.
proc start_options {cells} {
    set latches {}
    set outputs {}
    foreach cell $cells {
        if {[dict exists $::level_sensitive [get_full_name $cell]]} {
            lappend latches $cell
        } else {
            lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    set options {}
    if {[llength $outputs]} { lappend options [list -through $outputs] }
    if {[llength $latches]} { lappend options [list -from $latches] }
    return $options
}

# Worst path to each endpoint from START (timer options) to TO, kept when its
# clocks and names pass the class. Each query's paths are read before the
# next query, because the path objects do not outlive it.
proc worst_paths {min_max start to launch capture registers_only start_pattern end_pattern} {
    set kept {}
    foreach path_end [find_timing_paths -path_delay $min_max {*}$start -to $to \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end check_role] in {recovery removal}} continue
        if {[clock_name [get_property $path_end startpoint_clock]] ni $launch} continue
        if {[clock_name [get_property $path_end endpoint_clock]] ni $capture} continue
        set start_pin [get_full_name [get_property $path_end startpoint]]
        set end_pin   [get_full_name [get_property $path_end endpoint]]
        set start_instance [instance_of $start_pin]
        set end_instance   [instance_of $end_pin]
        if {$registers_only && ($start_instance eq "" || $end_instance eq "")} continue
        if {$start_pattern ne "" && ![string match $start_pattern $start_instance]} continue
        if {$end_pattern ne "" && ![string match $end_pattern $end_instance]} continue
        set clocks [list [clock_name [get_property $path_end startpoint_clock]] \
                        [clock_name [get_property $path_end endpoint_clock]]]
        lappend kept [list [get_property $path_end slack] $start_pin $end_pin $clocks $path_end]
    }
    set kept [lrange [lsort -real -index 0 $kept] 0 [expr {$::path_count - 1}]]
    lmap entry $kept {
        lassign $entry slack start_pin end_pin clocks path_end
        list $slack $start_pin $end_pin $clocks [path_figures $path_end $start_pin $end_pin]
    }
}

proc class_paths {class min_max} {
    set launch  [dict get $class launch]
    set capture [dict get $class capture]
    set launch_clocks  [get_clocks $launch]
    set capture_clocks [get_clocks $capture]
    set key [dict get $class key]

    set queries {}
    foreach side {start end either} {
        set pattern [dict get $class $side]
        if {$pattern eq ""} continue
        set cells [cells_matching $pattern]
        if {![llength $cells]} { fail "class $key: no register or macro matches $pattern" }
        set cells_of($side) $cells
    }
    if {[info exists cells_of(either)]} {
        set pattern [dict get $class either]
        foreach start [start_options $cells_of(either)] {
            lappend queries [list $start $capture_clocks $pattern ""]
        }
        lappend queries [list [list -from $launch_clocks] $cells_of(either) "" $pattern]
    } else {
        set to $capture_clocks
        if {[info exists cells_of(end)]} { set to $cells_of(end) }
        set starts [list [list -from $launch_clocks]]
        if {[info exists cells_of(start)]} { set starts [start_options $cells_of(start)] }
        foreach start $starts {
            lappend queries [list $start $to [dict get $class start] [dict get $class end]]
        }
    }

    set by_end {}
    foreach query $queries {
        lassign $query from to start_pattern end_pattern
        foreach path [worst_paths $min_max $from $to $launch $capture 1 $start_pattern $end_pattern] {
            set end_pin [lindex $path 2]
            if {![dict exists $by_end $end_pin] || [lindex $path 0] < [lindex [dict get $by_end $end_pin] 0]} {
                dict set by_end $end_pin $path
            }
        }
    }
    lrange [lsort -real -index 0 [dict values $by_end]] 0 [expr {$::path_count - 1}]
}

proc emit_paths {key paths} {
    set rank 0
    foreach path $paths {
        lassign $path slack start_pin end_pin clocks figures
        emit path $key $::check [incr rank] $start_pin $end_pin {*}$clocks [format %.1f $slack] {*}$figures
    }
}

# ============================================================================
# Corner, clocks and exceptions
# ============================================================================

emit corner $corner $process
emit mode $mode
foreach clock $clocks {
    emit period $clock [format %.3f [get_property [get_clocks $clock] period]]
}

# Exceptions are counted as the timer holds them, sourced files included.
set written_sdc $output_base.sdc
write_sdc $written_sdc
set stream [open $written_sdc]
set multicycles [regexp -all -line {^\s*set_multicycle_path\M} [read $stream]]
close $stream
emit multicycle $multicycles

# ============================================================================
# Clock groups
# ============================================================================

# Paths launched and captured by one clock, ports included, without the
# recovery and removal checks of the reset synchronizers.
foreach clock $clocks {
    emit group $clock $clock $clock
}
foreach {check delay} $checks {
    foreach clock $clocks {
        set paths [worst_paths $delay [list -from [get_clocks $clock]] [get_clocks $clock] $clock $clock 0 "" ""]
        if {![llength $paths]} { fail "no $check path within $clock" }
        emit_paths $clock $paths
    }
}

# ============================================================================
# Classes of the mode
# ============================================================================

set misses 0
if {$mode eq "func"} {
    # The shift sessions class their chain links by the functional clock of
    # each register, which only these constraints define. The master clock
    # also reaches every register behind a divider, which takes the generated
    # clock alone.
    set clocks_of {}
    foreach clock $clocks {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            dict lappend clocks_of [get_full_name $cell] $clock
        }
    }
    set stream [open $::env(DMX_OUTPUT)/clocks_$corner.tsv.part w]
    dict for {register found} $clocks_of {
        set generated {}
        foreach clock $found {
            if {[get_property [get_clocks $clock] is_generated]} { lappend generated $clock }
        }
        foreach clock [expr {[llength $generated] ? $generated : $found}] {
            puts $stream [join [list $register $clock] \t]
        }
    }
    close $stream
    file rename -force $::env(DMX_OUTPUT)/clocks_$corner.tsv.part $::env(DMX_OUTPUT)/clocks_$corner.tsv

    source [file join [file dirname [info script]] path_crossings.tcl]
} else {
    source [file join [file dirname [info script]] path_chains.tcl]
}

# ============================================================================
# Endpoints by group
# ============================================================================

# Every endpoint is counted once, in the group of its worst path: a port
# group where that path starts or ends at a port, a macro group where it
# starts at a macro's output or ends at a macro's input, else its launch and
# capture clocks. Paths within clk_div2 that end in the IFFT are split by
# the stage of their endpoint. Recovery and removal checks are left out.
proc port_group {port direction} {
    foreach {pattern name} {dac_* converter pl_* payload ahb_* host hresetn host scan_* scan} {
        if {[string match $pattern $port]} { return "$name ${direction}s" }
    }
    return "other ${direction}s"
}

proc endpoint_group {start_pin end_pin launch capture} {
    set start_instance [instance_of $start_pin]
    set end_instance [instance_of $end_pin]
    if {$start_instance eq ""} { return [port_group $start_pin input] }
    if {$end_instance eq ""} { return [port_group $end_pin output] }
    set clocks [expr {$launch eq $capture ? $launch : "$launch to $capture"}]
    if {[dict exists $::macro_instances $start_instance]} { return "macro outputs, $clocks" }
    if {[dict exists $::macro_instances $end_instance]} { return "macro inputs, $clocks" }
    if {$launch eq "clk_div2" && $capture eq "clk_div2"} {
        if {[regexp {^u_ifft\.(?:g_stage\[([0-9])\]|u_stage([0-9]))\.} $end_instance -> stage last]} {
            return "clk_div2, IFFT stage $stage$last"
        }
        if {[string match u_ifft.* $end_instance]} { return "clk_div2, IFFT control" }
    }
    return $clocks
}

set macro_instances {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^fake(ram|regfile)_} [get_property $cell ref_name]]} {
        dict set macro_instances [get_full_name $cell] 1
    }
}

# Each endpoint's slack and group also go to a table of their own, which
# compares the record with sign-off's reports endpoint by endpoint.
set endpoint_table [open $output_base.endpoints.tsv.part w]
puts $endpoint_table [join {mode corner check role endpoint startpoint group slack_ps} \t]
foreach {check delay} $checks {
    set census {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$path_end check_role] in {recovery removal}} continue
        set start_pin [get_full_name [get_property $path_end startpoint]]
        set end_pin [get_full_name [get_property $path_end endpoint]]
        set group [endpoint_group $start_pin $end_pin \
                       [clock_name [get_property $path_end startpoint_clock]] \
                       [clock_name [get_property $path_end endpoint_clock]]]
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        puts $endpoint_table [join [list $mode $process $check [$path_end check_role] $end_pin $start_pin $group \
                                        [format %.3f $slack]] \t]
        if {![dict exists $census $group]} { dict set census $group [list $slack 0.0 0 0] }
        lassign [dict get $census $group] worst total failing count
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set census $group [list $worst $total $failing [incr count]]
    }
    if {![dict size $census]} { fail "no $check endpoint was timed at the $corner corner" }
    foreach group [lsort [dict keys $census]] {
        lassign [dict get $census $group] worst total failing count
        emit endpoints $check $group [format %.1f $worst] [format %.1f $total] $failing $count
    }
}

close $report_file
close $endpoint_table

if {$misses} { fail "$misses classes failed at the $corner corner" }

emit done
set stream [open $output_base.tsv.part w]
puts $stream [join $output_lines \n]
close $stream
file rename -force $output_base.endpoints.tsv.part $output_base.endpoints.tsv
file rename -force $output_base.tsv.part $output_base.tsv
puts "path_record: [llength $classes] classes and [llength $clocks] clocks recorded at the $corner corner"
exit 0
