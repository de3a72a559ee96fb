# ============================================================================
# tools.mk : command lines of the team's EDA tools
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

# gatesyn takes a script as its first word, with the rest in argv:
# BUILD NETLIST SDC REPORT_DIR THREADS RTL_FILES..
SYNTHESIZE       = gatesyn tools/synthesize.tcl

# ============================================================================
# Place and route
# ============================================================================

# laypnr reads OpenROAD Tcl; the flow scripts take their settings from the
# DMX_* variables of the environment.
LAYOUT           = laypnr -exit

# Sourced by the session that writes the hand-off timing models
MODEL_TIMING     = tools/model_timing.tcl

# Sourced by the clock tree and route stages ahead of timing repair; it
# sets hold_repair_options.
REPAIR_TIMING    = tools/repair_timing.tcl

# ============================================================================
# Simulation and equivalence
# ============================================================================

SIMULATE         = poppy sim

# Scripts that the tests call through these names, with SIM_THREADS pinning
# the threads: FILELIST TOP SEED [+plusarg ..] for a netlist from X, and
# FILELIST TOP DUT START SEED [+plusarg ..] for a two-state start of DUT.
SIMULATE_NETLIST = tools/simulate_netlist.sh
SIMULATE_START   = tools/simulate_start.sh

# A bench with a probe of its own as a second root, on SIM_THREADS threads:
# FILELIST TOP,TOP SEED [+plusarg ..]
SIMULATE_TOPS    = tools/simulate_tops.sh

# eqcheck against a reference from the RTL, with the synthesis stages as
# hints: NETLIST STAGES WORK_DIR THREADS RTL_FILES..
EQUIVALENCE      = bash tools/equivalence.sh

# ============================================================================
# Versions
# ============================================================================

TOOL_VERSIONS    = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
