# ============================================================================
# clock_cells.tcl : clock multiplexers and divider gates at fixed places
# ============================================================================

# The core multiplexer, both divider gates and the IFFT's clock gate stand
# side by side in the middle of the die, so that the related trees grow from
# one point. Placed by its enable logic, 44 um away, the IFFT gate took a
# buffer of its own between the gates, and the IFFT branch behind two gates
# sets the latency of every tree.
# The host multiplexer stands below the north gap, where its pin and its
# registers are.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set host_x   [expr {($north_gap_x0 + $north_gap_x1) / 2}]
set host_y   [expr {$core_y1 - 42.0 - 4 * $halo}]

set clock_groups [list \
    [list $centre_x $centre_y {u_core_mux.u_select_inverter u_core_mux.u_mux
                               u_clock_gen.u_div2_gate.u_icg u_clock_gen.u_div4_gate.u_icg
                               u_ifft.u_clock_gate.u_icg}] \
    [list $host_x $host_y     {u_hclk_mux.u_select_inverter u_hclk_mux.u_mux}]]

# Puts an instance on the row at y, in the row's orientation, at the first
# free site from x eastwards, and fixes it there.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set x [expr {int($x * $dbu)}]
    set y [expr {int($y * $dbu)}]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site [$row getSpacing]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        set taken {}
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend taken [list [$other_box xMin] [$other_box xMax]]
            }
        }
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $taken {
                lassign $span start end
                if {$x < $end && $x + $width > $start} {
                    set x [expr {[$box xMin] + (($end - [$box xMin] + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "no row holds [$inst getName] at $x $y"
}

foreach group $clock_groups {
    lassign $group x y names
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "clock cell $name is missing" }
        place_on_row $inst $x $y
    }
}

# The core multiplexer drives the root net of the core tree and both divider
# gates. As the RVT cell of the RTL it took 60 ps of the 60 ps budget from the
# port to the core root at SS, so the same gate is used in SLVT.
set core_mux [$block findInst u_core_mux.u_mux]
$core_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
