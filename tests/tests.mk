# ============================================================================
# tests.mk : bench runs of netlists from X
# ============================================================================

# Included by the Makefile after flow/late.mk, whose SYNTH_DIR and FINAL_DIR
# name the default netlists. No target here builds a netlist: each runs on
# the files that are there and fails when one is missing.

SIM_DIR       ?= $(BUILD)/simulation
GATE_NETLISTS ?= $(SYNTH_DIR)/marietta_dmx.v $(FINAL_DIR)/marietta_dmx.v
GATE_RUNS     ?= workload

# The scan, reset and workload scripts reach the simulator through these.
export SIM_THREADS = $(THREADS)
export SIMULATE_NETLIST

.PHONY: gate-workload

# ============================================================================
# Netlists from X
# ============================================================================

# Four-state bench runs, with resets as the testbench applies them. Each
# netlist's logs go to a folder named after the netlist's own folder.
gate-workload:
	@status=0; for netlist in $(GATE_NETLISTS); do \
	    label=$$(basename $$(dirname $$netlist)); \
	    echo "netlist $$netlist"; \
	    tests/reset/workload.sh $$netlist $(SIM_DIR)/workload_$$label $(GATE_RUNS) || status=1; \
	done; exit $$status
