# ============================================================================
# pins.tcl : pin sides by interface
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "no port matches $patterns" }
    return $names
}

# Pins on the east and west edges stay in the middle band between the two
# macro rows, clear of the halos.
set band_y0 [expr {$core_y0 + 42.0 + 4 * $halo}]
set band_y1 [expr {$core_y1 - 42.0 - 4 * $halo}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

# Converter, east edge
set_io_pin_constraint -region right:$band_y0-$band_y1 \
    -pin_names [port_names {dac_*}]

# Payload, west edge
set_io_pin_constraint -region left:$band_y0-$band_y1 \
    -pin_names [port_names {pl_*}]

# AHB-Lite with its clock and reset, in the gap of the north row
set_io_pin_constraint -region top:[expr {$north_gap_x0 + $halo}]-[expr {$north_gap_x1 - $halo}] \
    -pin_names [port_names {ahb_* hclk hresetn}]

# Core clock on the centre line of the south edge, with the core reset and
# the test ports beside it
place_pin -pin_name clk_core -layer M5 -location [list $centre_x 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$centre_x - 20}]-[expr {$centre_x + 20}] \
    -pin_names [port_names {rst_core_n scan_clk scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5
