# ============================================================================
# route.tcl : global route, repair, antennas, detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
source [file dirname [info script]]/scenes.tcl

set reports $::env(DMX_REPORTS)
file mkdir $reports

# ============================================================================
# Layers
# ============================================================================

# M1 carries the cell pins and stays out of routing, because a router wire
# on M1 beside a cell's V0 broke rule V0.M1.AUX.3 of the kit's deck.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# ============================================================================
# Global route
# ============================================================================

# The router stops with an error on overflow, so a congested die never
# reaches detailed routing.
global_route -congestion_iterations 100 \
    -congestion_report_file $reports/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
read_constraints
report_checks -path_delay max -format slack_only > $reports/slack_global.rpt
report_checks -path_delay min -format slack_only >> $reports/slack_global.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

# On the 1.3 layout the global route estimate read hold at most 9 ps above
# sign-off at register ends near the margin, and the block keeps 5 ps for
# flat timing at the chip top.
source $::env(DMX_REPAIR_TIMING)
set hold_margin 14.0
read_constraints $hold_margin

global_route -start_incremental

# Global routes put the long channel wires of the clock branches on M6 and
# M7, and the branches of the longest came out up to 20 ps earlier than the
# tree stage had estimated, against 2 ps for the registers around them.
# The branches are balanced again here, on global-route parasitics.
# The tree stage chose each branch's feed. Here only the two buffers are
# resized, since a feed moved on global routes left its wires behind and
# the next estimate 40 ps off. Each round routes the changed nets again
# before it estimates.
source [file dirname [info script]]/clock_branches.tcl
proc refresh_routes {} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
}
balance_branches 5 refresh_routes 0
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold  -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -format slack_only > $reports/slack_repaired.rpt
report_checks -path_delay min -format slack_only >> $reports/slack_repaired.rpt

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF has no antenna rules and the kit no diode, so
# the check runs for its record and must find nothing.
set antenna_violations [check_antennas -report_file $reports/antenna_global.rpt]
puts "route: $antenna_violations antenna violations on global routes"

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ============================================================================
# Results
# ============================================================================

set output $::env(DMX_OUTPUT)
file mkdir $output
write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def
