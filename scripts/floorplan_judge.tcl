# ============================================================================
# floorplan_judge.tcl : parasitics and congestion of a candidate floorplan
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
set output $::env(DMX_OUTPUT)
file mkdir $output
set stage $::env(DMX_STAGE)
if {$stage ni {place route}} { error "floorplan_judge: stage $stage is neither place nor route" }

# The constraints name the clock nets, which the global router routes on
# the clock layers, and time the nets it routes first.
set ::clock_tree_built [expr {$stage eq "route"}]
read_sdc $::env(DMX_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Global placement
# ============================================================================

if {$stage eq "place"} {
    estimate_parasitics -placement -spef_file $output/marietta_dmx.spef
}

# ============================================================================
# Global route
# ============================================================================

# The same layers and adjustments as the route stage. Overflow is allowed
# here, so that a congested candidate still shows where it overflows.
if {$stage eq "route"} {
    set_global_routing_layer_adjustment M2-M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.25
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $output/congestion.rpt
    estimate_parasitics -global_routing -spef_file $output/marietta_dmx.spef
}

write_verilog $output/marietta_dmx.v
write_db $output/marietta_dmx.odb
