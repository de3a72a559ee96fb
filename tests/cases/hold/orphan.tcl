# ============================================================================
# orphan.tcl : a database with one hold buffer driving nothing
# ============================================================================

# Reads DMX_DATABASE, takes the first hold buffer's output off its net and
# writes DMX_OUTPUT. The hold class count must fail on the result, since
# that buffer serves no endpoint.

read_db $::env(DMX_DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    [$inst findITerm Y] disconnect
    puts "hold_orphan: [$inst getName] drives nothing"
    break
}
write_db $::env(DMX_OUTPUT)
