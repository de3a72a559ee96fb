# ============================================================================
# place.tcl : global placement, scan stitch, placement again
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
read_sdc $::env(DMX_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(DMX_REPORTS)
file mkdir $reports

# ============================================================================
# Port buffers
# ============================================================================

# Each input port drives one buffer, so the block's edge shows one known load
# whatever logic the port feeds. The net from the pin to that buffer is kept
# from repair from here on, because the placement's own repair may otherwise
# remove the buffer and tie the input straight to its register.
buffer_ports -inputs

proc port_buffer {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
        if {[llength $loads]} { puts "place: $name drives a tree of [llength $loads] pins and keeps its places" }
        return {}
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "place: input $name drives [[$buffer getMaster] getName], not a port buffer"
    }
    return $buffer
}

set block [ord::get_db_block]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core hclk scan_clk}} continue
    if {[port_buffer $block $name] ne {}} { [[$block findBTerm $name] getNet] setDoNotTouch 1 }
}

# The register of pl_ready also feeds the gate that qualifies pl_valid. The
# timing model loads every output at its limit, which slowed that gate on
# the pl_valid path by 3.1 ps in the release 1.4 model. A buffer of its own
# keeps the gate off the port's net.
set ready_loads {}
foreach iterm [[[ord::get_db_block] findNet pl_ready] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ready_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
if {![llength $ready_loads]} { error "place: pl_ready feeds no gate inside the block" }
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $ready_loads] \
    -buffer_name pl_ready_internal -net_name pl_ready_internal
set_dont_touch [get_cells pl_ready_internal*]

# ============================================================================
# First placement
# ============================================================================

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ============================================================================
# Scan chains
# ============================================================================

source [file dirname [info script]]/scan_stitch.tcl

# ============================================================================
# Second placement
# ============================================================================

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# ============================================================================
# Port buffers
# ============================================================================

# Each read data input's port buffer stands at the legal point nearest its pin,
# out of the macro halos, and the net from the pin to it is kept as it is,
# so the top's wire ends at that buffer. Hold repair had put a buffer of
# its own on the port net of scan_in[4], 76 um from the pin, and the timing
# model of that input then read its hold 2.1 ps looser than the netlist.
# scan_en drives the first level of its own tree and is left as it is.
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int(2.0 * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set port_nets {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core hclk scan_clk}} continue
    set buffer [port_buffer $block $name]
    if {$buffer eq {}} continue
    set net [[$block findBTerm $name] getNet]
    set pin_box [[$block findBTerm $name] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yCenter]))}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        if {$y0 <= [$core yMin]} { set y $y1 } elseif {$y1 >= [$core yMax]} { set y [expr {$y0 - [[$buffer getMaster] getHeight]}] }
    }
    $buffer setLocation $x $y
    lappend port_nets $net
}
foreach net $port_nets { $net setDoNotTouch 1 }

source [file dirname [info script]]/spares.tcl

# Global placement stops at 10% overflow, which leaves cells over macros
# and halos. They are put on rows here, so the checks below see legal places.
detailed_placement
check_placement

# ============================================================================
# Timing at SS, estimated wires, ideal clocks
# ============================================================================

estimate_parasitics -placement

report_checks -path_delay max -format slack_only > $reports/clock_slack.rpt
foreach clock {clk_core clk_div2 clk_div4 hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 \
        -fields {fanout capacitance slew} -digits 1 > $reports/paths_$clock.rpt
}
report_tns -digits 1 > $reports/tns.rpt
report_wns -digits 1 >> $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# ============================================================================
# Checks and results
# ============================================================================

source [file dirname [info script]]/checks.tcl

set output $::env(DMX_OUTPUT)
file mkdir $output
write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def
write_verilog $output/marietta_dmx.v
