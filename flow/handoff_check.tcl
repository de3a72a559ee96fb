# ============================================================================
# handoff_check.tcl : hand-off constraints on the netlist or the model
# ============================================================================

set view   $::env(DMX_VIEW)
set mode   $::env(DMX_MODE)
set corner [string tolower $::env(DMX_CORNER)]
set output $::env(DMX_OUTPUT)
file mkdir [file dirname $output]

proc fail {message} {
    puts "handoff: $message"
    exit 1
}

# ============================================================================
# Design
# ============================================================================

# The kit libraries also give the drivers that the constraints name.
set channel [open $::env(DMX_LIBRARIES)]
foreach library [split [string trim [read $channel]] \n] {
    read_liberty $library
}
close $channel

if {$view eq "netlist"} {
    read_verilog $::env(DMX_NETLIST)
    link_design marietta_dmx
    read_spef $::env(DMX_SPEF)
} elseif {$view eq "model"} {
    # The model's library brings its own cell; the wrapper only gives the
    # block its ports under their own names. The internal pins of the
    # divided clocks stay unconnected.
    read_liberty $::env(DMX_MODEL)
    set cell [lindex [get_lib_cells */marietta_dmx] 0]
    if {$cell eq ""} {
        fail "$::env(DMX_MODEL) holds no cell marietta_dmx"
    }
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            set top [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index) : $index}]
            dict set widths $base $top
        } elseif {[regexp {^\w+$} $name]} {
            set base $name
            dict set widths $base -1
        } else {
            continue
        }
        dict set directions $base $direction
    }
    set wrapper [file rootname $output]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module marietta_dmx_lane ([join [dict keys $widths] {, }]);"
    dict for {base top} $widths {
        set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    puts $channel "  marietta_dmx u_dmx ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design marietta_dmx_lane
} else {
    fail "view '$view' is neither netlist nor model"
}

# ============================================================================
# Constraints
# ============================================================================

# Everything the timer says while it reads the file is a fault of the file:
# a name that matches nothing, an unknown option or a command it ignores.
puts "handoff: reading $::env(DMX_SDC)"
read_sdc $::env(DMX_SDC)
puts "handoff: read $::env(DMX_SDC)"

set report [open [file rootname $output].setup w]
with_output_to_variable setup { check_setup -verbose }
puts -nonewline $report $setup
close $report

# ============================================================================
# Worst slack of each port
# ============================================================================

set channel [open $output w]
puts $channel "# port\tdirection\tsetup_ps\thold_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set row [list $port $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend row [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
    puts $channel [join $row \t]
}
close $channel
# ============================================================================
# Clocks
# ============================================================================

# A generated clock has its period and edges only once timing is updated,
# which the slack search above has done.
set channel [open [file rootname $output].clocks w]
puts $channel "# clock\tperiod_ps\trise_ps\tfall_ps\tgenerated\tsources\tsource_cells"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set object [get_clocks $clock]
    set sources [$object sources]
    set cells [lmap source $sources {
        expr {[llength [get_ports -quiet [get_full_name $source]]] ? "port" :
              [get_property [get_cells -of_objects $source] ref_name]}
    }]
    lassign [$object waveform] rise fall
    puts $channel [join [list $clock \
        [format %.3f [sta::time_sta_ui [$object period]]] \
        [format %.3f [sta::time_sta_ui $rise]] [format %.3f [sta::time_sta_ui $fall]] \
        [$object is_generated] [join [lmap source $sources { get_full_name $source }] ,] [join $cells ,]] \t]
}
close $channel

puts "handoff: wrote $output"
