# ============================================================================
# shift_data_pins.tcl : ports that reach only scan flop data pins
# ============================================================================

# Each port of DMX_PORTS must reach at least one endpoint, and every
# endpoint it reaches must be the D pin of a scan flop whose scan enable is
# driven from the scan_en port through buffers alone. With scan_en held at 1
# such a pin selects nothing, which is the proof behind the shift mode's
# false path from these ports.

proc fail {message} {
    puts "shift_data_pins: $message"
    exit 1
}

foreach name {DMX_NETLIST DMX_PORTS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(DMX_NETLIST)]} { fail "cannot read $::env(DMX_NETLIST)" }

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[catch {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 \
                           AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120] {
            read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $::env(DMX_NETLIST)
    link_design marietta_dmx
} message]} {
    fail "cannot load the netlist ($message)"
}

# Source of a pin's net through buffers: a port name, or the cell that
# drives it otherwise
proc buffered_source {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set ports [get_ports -quiet -of_objects $net]
            return [expr {[llength $ports] ? "port [get_full_name [lindex $ports 0]]" : "nothing"}]
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {![string match BUF* $master]} { return "cell $master" }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return "a chain of 32 buffers"
}

set misses 0
foreach port_name $::env(DMX_PORTS) {
    set port [get_ports -quiet $port_name]
    if {![llength $port]} { fail "no port $port_name" }
    set ends [get_fanout -from $port -flat -endpoints_only]
    if {![llength $ends]} {
        puts "shift_data_pins: $port_name reaches no endpoint"
        incr misses
        continue
    }
    foreach pin $ends {
        set pin_name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[file tail $pin_name] ne "D" || ![string match SDF* $master]} {
            puts "shift_data_pins: $port_name reaches $pin_name ($master), not a scan flop data pin"
            incr misses
            continue
        }
        set source [buffered_source [get_pins [get_full_name $cell]/SE]]
        if {$source ne "port scan_en"} {
            puts "shift_data_pins: the scan enable of $pin_name comes from $source, not scan_en"
            incr misses
            continue
        }
        puts "shift_data_pins: $port_name reaches $pin_name, scan enable from scan_en"
    }
}
if {$misses} { fail "$misses endpoints are not scan flop data pins held by scan_en" }
puts "shift_data_pins: every endpoint of [llength $::env(DMX_PORTS)] ports is a scan flop data pin held by scan_en"
exit 0
