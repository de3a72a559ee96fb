# ============================================================================
# power_grid.tcl : rails on M1 and M2, straps up to M9
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 3.00
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 5.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 5.00

# The default via arrays break the V6 and V8 spacing rules, so those two
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# Each macro's supply straps run east-west on M4. M5 straps cross them over
# the whole macro and join the core grid on M6.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.00
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
