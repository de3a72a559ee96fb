# ============================================================================
# extract.tcl : parasitics of a routed layout
# ============================================================================

foreach name {DMX_DEF DMX_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract: $name is not set"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DMX_DEF)

# ============================================================================
# Via resistance
# ============================================================================

# The technology LEF gives the cut layers no resistance, and extraction
# takes it from there, so every via would count as a short. Each cut layer
# takes the platform's via resistance, in ohms.
set cuts 0
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        set ohms [format %.6g [expr {$kohms * 1000.0}]]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "extract: $layer $ohms ohms"
        incr cuts
    }
}
close $stream
if {!$cuts} {
    puts "extract: no via resistance in $platform/setRC.tcl"
    exit 1
}

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(DMX_SPEF)
