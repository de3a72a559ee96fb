# ============================================================================
# eco2_load.tcl : spliced ECO layout read into a database
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_def $::env(DMX_OUTPUT)/eco2.def
write_db $::env(DMX_OUTPUT)/marietta_dmx.odb
