# ============================================================================
# tests.mk : netlist runs from X, start states, macro and offset probes
# ============================================================================

# Included by the Makefile after flow/late.mk, whose SYNTH_DIR and FINAL_DIR
# name the default netlists. No target here builds a netlist: each runs on
# the files that are there and fails when one is missing.

SIM_DIR       ?= $(BUILD)/simulation
GATE_NETLISTS ?= $(SYNTH_DIR)/marietta_dmx.v $(FINAL_DIR)/marietta_dmx.v
GATE_RUNS     ?= workload
GATE_GRADES   ?= 1062 1250
START_SEEDS   ?= 2 3 5

# The scan, reset and workload scripts reach the simulator through these.
export SIM_THREADS = $(THREADS)
export SIMULATE_NETLIST
export SIMULATE_START
export SIMULATE_TOPS

.PHONY: gate-workload start-states chain-faults floorplan-faults spare-faults macro-access macro-gates \
        macro-gates-faults utilization-fault lef-compare-fault

# ============================================================================
# Netlists from X
# ============================================================================

# Core period of each speed grade in ns, as the testbench's +period_ns
# takes it
GATE_PERIOD_1062 := 0.941176
GATE_PERIOD_1250 := 0.8

# Four-state bench runs, with resets as the testbench applies them, at the
# core period of each grade. The logs of a netlist go to a folder named
# after the netlist's own folder, with _1250 added for the 1.25 GHz grade.
gate-workload:
	@status=0; for netlist in $(GATE_NETLISTS); do \
	    label=$$(basename $$(dirname $$netlist)); \
	    for grade in $(foreach grade,$(GATE_GRADES),$(grade):$(GATE_PERIOD_$(grade))); do \
	        period=$${grade#*:}; grade=$${grade%:*}; \
	        folder=workload_$$label; [ $$grade = 1062 ] || folder=$${folder}_$$grade; \
	        echo "netlist $$netlist, core period $$period ns"; \
	        tests/reset/workload.sh --period "$$period" $$netlist $(SIM_DIR)/$$folder $(GATE_RUNS) || status=1; \
	    done; \
	done; exit $$status

# ============================================================================
# Start states
# ============================================================================

# Every bench run of the RTL from all ones and from random values of each
# seed, in Verilator and in the simulator.
start-states:
	START_SEEDS="$(START_SEEDS)" tests/start_state/run.sh $(SIM_DIR)/start_state

# ============================================================================
# Chain check on damaged layouts
# ============================================================================

# The floorplan check runs on the placed DEF and on damaged copies of it in
# the build folder. The first must pass and every copy must fail.
chain-faults:
	$(PYTHON) tests/chain_check/faults.py --def $(PLACE_DIR)/marietta_dmx.def --work $(BUILD)/chain_faults

# The floorplan check on the placed DEF, which must pass, and on damaged
# copies, each of which must fail on its own item: utilization off its band
# (logic removed, rows and die widened), a macro turned or moved off the
# core edge, a cell in a halo, a converter pin on the west side, an AHB pin
# over a north macro and clk_core off the centre line
floorplan-faults:
	$(PYTHON) tests/floorplan_check/faults.py --def $(PLACE_DIR)/marietta_dmx.def --work $(BUILD)/floorplan_faults

# The spare check on damaged copies of the placed and final DEFs, and on
# ECO listings that leave a used spare out or list it wired otherwise
spare-faults:
	$(PYTHON) tests/spares/faults.py --place $(PLACE_DIR)/marietta_dmx.def --final $(FINAL_DIR)/marietta_dmx.def \
	    --work $(BUILD)/spare_faults --jobs $(THREADS)

# ============================================================================
# Macro access
# ============================================================================

# Clock edges, enables, reads and writes of every macro clock pin in the
# window of the workload run, with a probe compiled beside the testbench
macro-access:
	tests/power/run.sh $(BUILD)/power

# ============================================================================
# Macro clock gates
# ============================================================================

# Runs with plusargs as the bench entries of design.json give them: the
# workload, AHB table accesses, accesses right after core and host resets,
# and the mixed sizes
MACRO_GATE_RUNS ?= workload table core_reset,reset_payload hreset,reset_cases \
                   mixed,ring_full,random_order,silent_band

# Each gated macro pin over the whole run after reset: an edge only with
# its port enabled, and an edge at every enabled edge of its source clock
macro-gates:
	tests/power/gates.sh $(BUILD)/macro_gates $(MACRO_GATE_RUNS)

# The same on a clean copy of the RTL, which must pass, and on the damaged
# copies of tests/cases/macro_gates, each of which must fail as it expects
macro-gates-faults:
	$(PYTHON) tests/power/gate_faults.py --work $(BUILD)/macro_gate_faults --runs "$(MACRO_GATE_RUNS)"

# ============================================================================
# Utilization and abstract checks on damaged copies
# ============================================================================

UTILIZATION_FAULT_DIR := $(BUILD)/utilization_fault

# The utilization check reads the placed DEF, which must pass, and a copy
# whose rows and die are 15% wider, which must fail on its band.
utilization-fault:
	@mkdir -p $(UTILIZATION_FAULT_DIR)
	$(PYTHON) tests/floorplan_check/faults.py --def $(PLACE_DIR)/marietta_dmx.def \
	    --write core_widened --output $(UTILIZATION_FAULT_DIR)/core_widened.def
	@DMX_DEF=$(PLACE_DIR)/marietta_dmx.def $(LAYOUT) scripts/utilization.tcl \
	        > $(UTILIZATION_FAULT_DIR)/undamaged.log 2>&1 || { tail -3 $(UTILIZATION_FAULT_DIR)/undamaged.log; \
	    echo "utilization-fault: FAIL, the placed DEF did not pass"; exit 1; }
	@grep '^utilization' $(UTILIZATION_FAULT_DIR)/undamaged.log
	@if DMX_DEF=$(UTILIZATION_FAULT_DIR)/core_widened.def $(LAYOUT) scripts/utilization.tcl \
	        > $(UTILIZATION_FAULT_DIR)/core_widened.log 2>&1; then \
	    echo "utilization-fault: FAIL, the check passed on the widened core"; exit 1; \
	fi
	@grep '^utilization' $(UTILIZATION_FAULT_DIR)/core_widened.log
	@grep -q '^utilization: FAIL, outside the target band' $(UTILIZATION_FAULT_DIR)/core_widened.log \
	    || { echo "utilization-fault: FAIL, the widened core failed on no band"; exit 1; }
	@echo "utilization-fault: PASS, the check failed on the widened core, as it must"

# The abstract order check on the hand-off LEF, which must pass, and on
# copies with the first two pins of the east side exchanged and with a west
# pin moved to the south side, each of which must fail
lef-compare-fault:
	$(PYTHON) tests/lef_check/faults.py --reference $(LEF_REFERENCE) --lef $(HANDOFF_DIR)/marietta_dmx.lef \
	    --work $(BUILD)/lef_faults

# ============================================================================
# Host crossing at every hclk phase
# ============================================================================

.PHONY: reset-bound reset-bound-fault host-phases host-phases-fault

# pl_ready after core resets with the first hclk edge after E8 moved through
# one hclk period, at both core periods, with plain first stages and with
# first stages that settle late
reset-bound:
	tests/crossing/run.sh reset-bound $(SIM_DIR)/reset_bound

# Host traffic against a payload stream at 0.8 ns, with hclk periods that
# walk its edges through every offset from clk_core
host-phases:
	tests/crossing/run.sh host-phases $(SIM_DIR)/host_phases

# Each on a clean copy of the RTL, which must pass, and on the damaged
# copies of tests/cases/crossing that name it, each of which must fail as
# it expects
reset-bound-fault:
	$(PYTHON) tests/crossing/faults.py --target reset-bound --work $(SIM_DIR)/reset_bound_faults

host-phases-fault:
	$(PYTHON) tests/crossing/faults.py --target host-phases --work $(SIM_DIR)/host_phases_faults

# ============================================================================
# Drive offsets of the bench inputs
# ============================================================================

.PHONY: drive-offsets drive-offsets-fault

# Every bench run in the simulator on the bench's own file list, with a
# probe beside the testbench. Each step of the payload source and each
# change of the AHB inputs must come at the offset after its clock edge that
# the testbench states.
drive-offsets:
	tests/drive_offsets/run.sh $(SIM_DIR)/drive_offsets

# The same runs with the testbench listed first, which must pass, and with
# the file order of release 1.6, which must fail on its offsets in every run
DRIVE_OFFSET_FAULT_RUNS ?= table core_reset
DRIVE_OFFSET_FAULT_DIR  := $(SIM_DIR)/drive_offsets_fault

drive-offsets-fault:
	@tests/drive_offsets/run.sh $(DRIVE_OFFSET_FAULT_DIR)/testbench_first $(DRIVE_OFFSET_FAULT_RUNS) \
	    || { echo "drive-offsets-fault: FAIL, the runs failed with the testbench listed first"; exit 1; }
	@if BENCH_ORDER=testbench-last tests/drive_offsets/run.sh $(DRIVE_OFFSET_FAULT_DIR)/testbench_last \
	        $(DRIVE_OFFSET_FAULT_RUNS); then \
	    echo "drive-offsets-fault: FAIL, the check passed with the testbench listed last"; exit 1; \
	fi
	@awk -F'\t' -v runs=$(words $(DRIVE_OFFSET_FAULT_RUNS)) \
	    'NR > 1 && $$4 != "FAIL" { print "drive-offsets-fault: FAIL, run " $$1 " did not fail on its offsets"; bad = 1 } \
	     END { if (NR - 1 != runs) { print "drive-offsets-fault: FAIL, " NR - 1 " of " runs " runs in the summary"; bad = 1 }; exit bad }' \
	    $(DRIVE_OFFSET_FAULT_DIR)/testbench_last/summary.tsv
	@echo "drive-offsets-fault: PASS, every run failed on its offsets with the testbench listed last, as it must"

# ============================================================================
# Front end unit testbench
# ============================================================================

.PHONY: unit-frontend unit-frontend-faults

# Every case of the front end testbench at two seeds, among them the mapper
# rate at every size and load and the configuration switched during a stream
unit-frontend:
	FRONTEND_BUILD=$(SIM_DIR)/unit_frontend tests/unit/frontend/run.sh verilator 1 2

# Each case on a clean copy of the RTL, which must pass, and with the patch
# that puts its defect back, which must fail
unit-frontend-faults:
	FRONTEND_BUILD=$(SIM_DIR)/unit_frontend_faults tests/unit/frontend/fault.sh \
	    tests/faults/mapper_rate_reverted.patch rate64_8 1 2
	FRONTEND_BUILD=$(SIM_DIR)/unit_frontend_faults tests/unit/frontend/fault.sh \
	    tests/faults/mapper_config_split.patch reconfig 1 2

# ============================================================================
# Service, final clip and reset entry runs
# ============================================================================

.PHONY: rules-bench rules-bench-faults

# The rules testbench at both core periods: four bands at full load without
# underrun, FINAL_CLIP changed while a band plays, and pl_ready at the entry
# of a core reset
rules-bench:
	RULES_BUILD=$(SIM_DIR)/rules tests/rules/run.sh

# Each run on a clean copy of the RTL, which must pass, and with each patch
# that puts its defect back, which must fail on the bench's own verdict, at
# both core periods
rules-bench-faults:
	tests/rules/faults.sh $(SIM_DIR)/rules_faults
