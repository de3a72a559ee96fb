# ============================================================================
# chain_classes.tcl : scan chain classes of the path record
# ============================================================================

# A chain link is the worst path into the scan data pin of a scan flop, into
# the data pin of a lock-up latch or into a scan output port. Its ends are a
# port, a scan flop or a lock-up latch. Between two
# flops, the clocks are compared as the functional constraints give them,
# and the branches by the first cell upstream of each clock pin that is
# neither a buffer nor an inverter. Every link must fall in one class at
# most, and every class must take a link.

# ============================================================================
# Chain ends
# ============================================================================

chain_class scan_entry   "Scan input to first flop"      -from port -to flop
chain_class scan_exit    "Last flop to scan output"      -from flop -to port

# ============================================================================
# Links between flops
# ============================================================================

chain_class chain_branch "Links within one clock branch" -from flop -to flop -clock same -branch same
chain_class chain_gate   "Links across clock branches"   -from flop -to flop -clock same -branch different

# ============================================================================
# Lock-up latches
# ============================================================================

chain_class lockup_in    "Flop to lock-up latch"         -from flop -to latch
chain_class lockup_out   "Lock-up latch to flop"         -from latch -to flop

# Links between flops of different functional clocks, and links through an
# element that is neither a scan flop nor a lock-up latch, fall in no class
# and are listed apart. A chain changes clock domain only through a latch.
