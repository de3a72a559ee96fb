# ============================================================================
# Makefile : Marietta-DMX build from RTL through global placement
# ============================================================================

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

RTL        := $(sort $(wildcard rtl/*.sv))
SHIFT_SDC  := constraints/marietta_dmx.shift.sdc
SIGNOFF    ?= signoff/marietta_dmx.toml
SIGNOFF_1250 ?= signoff/marietta_dmx_1250.toml

# One layout serves both speed grades. It is synthesized and closed with the
# constraints of the faster grade, and judged with those of each grade.
FUNC_SDC_1062 := constraints/marietta_dmx.func.sdc
FUNC_SDC_1250 := constraints/marietta_dmx_1250.func.sdc
FUNC_SDC      := $(FUNC_SDC_1250)

# The die, rows, macro places and power grid stay those of the release 1.6
# outline, as make frame-reference wrote them.
FRAME_REFERENCE := tests/cases/marietta_dmx_rel1.6.frame

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/taps.tcl \
                     flow/power_grid.tcl flow/pins.tcl flow/pin_plan.tsv flow/clock_cells.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl

SYNTH_DIR     := $(BUILD)/synth
UNITS_DIR     := $(BUILD)/synth_units
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place

.PHONY: all synth synth-units floorplan place ci ci-flow function signoff release check-floorplan early equivalence versions clean FORCE

all: place

synth:       $(SYNTH_DIR)/marietta_dmx.v
synth-units: $(UNITS_DIR)/units.rpt
floorplan:   $(FLOORPLAN_DIR)/marietta_dmx.odb
place:       $(PLACE_DIR)/marietta_dmx.odb

# ============================================================================
# Content stamps
# ============================================================================

# Each stage depends on a stamp that holds the hashes of its inputs. The
# stamp is rewritten only when a hash changes, so a stage reruns when the
# content of an input changes and never for a date alone. A stage that
# follows another hashes that stage's stamp in place of its database.
# Paths under the build folder are written as build/, so that a build copied
# to another folder and named by BUILD stays current.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's|  $(BUILD)/|  build/|' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synthesize.tcl)

$(UNITS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synthesize.tcl)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/marietta_dmx.v FORCE
	$(call stamp,$(SYNTH_DIR)/marietta_dmx.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS))

# The placement density is a setting of the make command line, so its value
# is written to a file of its own and hashed with the scripts.
PLACE_DENSITY ?= 0.60

$(PLACE_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo "PLACE_DENSITY=$(PLACE_DENSITY)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/marietta_dmx.odb $(PLACE_DIR)/settings FORCE
	$(call stamp,$(FLOORPLAN_DIR)/inputs.sha256 $(FUNC_SDC) $(PLACE_SCRIPTS) $(PLACE_DIR)/settings)

# ============================================================================
# Synthesis
# ============================================================================

$(SYNTH_DIR)/marietta_dmx.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) flat $@ $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) $(RTL) > $(SYNTH_DIR)/synthesis.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	@cat $(SYNTH_DIR)/thresholds.rpt

# The unit borders are kept in this build only, to count each unit's cells.
$(UNITS_DIR)/units.rpt: $(UNITS_DIR)/inputs.sha256
	$(SYNTHESIZE) units $(UNITS_DIR)/marietta_dmx.v $(FUNC_SDC) $(UNITS_DIR) $(THREADS) $(RTL) \
	    > $(UNITS_DIR)/synthesis.log 2>&1 || { tail -20 $(UNITS_DIR)/synthesis.log; exit 1; }
	@cat $@

# ============================================================================
# Floorplan
# ============================================================================

$(FLOORPLAN_DIR)/marietta_dmx.odb: $(FLOORPLAN_DIR)/inputs.sha256
	DMX_NETLIST=$(SYNTH_DIR)/marietta_dmx.v DMX_SDC=$(FUNC_SDC) DMX_OUTPUT=$(FLOORPLAN_DIR) \
	DMX_THREADS=$(THREADS) $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(core|scan):' $(FLOORPLAN_DIR)/floorplan.log

# ============================================================================
# Placement
# ============================================================================

$(PLACE_DIR)/marietta_dmx.odb: $(PLACE_DIR)/inputs.sha256
	DMX_INPUT=$(FLOORPLAN_DIR) DMX_SDC=$(FUNC_SDC) DMX_OUTPUT=$(PLACE_DIR) DMX_REPORTS=$(PLACE_DIR) \
	PLACE_DENSITY=$(PLACE_DENSITY) DMX_THREADS=$(THREADS) $(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(scan|spares|check):' $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/clock_slack.rpt

# ============================================================================
# Checks
# ============================================================================

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/marietta_dmx.def --flow flow
	$(PYTHON) scripts/frame_compare.py $(FRAME_REFERENCE) $(PLACE_DIR)/marietta_dmx.def

early: place
	$(MAKE) early-runs

# The early sign-off of the placed DEF as it stands. CI runs it in the lane
# beside the layout, which must be the only one to rewrite the stamps.
early-runs:
	@test -r $(PLACE_DIR)/marietta_dmx.def || { echo "early-runs: no placed DEF in $(PLACE_DIR)"; exit 1; }
	signoff run $(SIGNOFF) --early $(PLACE_DIR)/marietta_dmx.def -j $(THREADS) \
	    --out $(BUILD)/signoff/marietta_dmx.early
	signoff run $(SIGNOFF_1250) --early $(PLACE_DIR)/marietta_dmx.def -j $(THREADS) \
	    --out $(BUILD)/signoff/marietta_dmx_1250.early

# The placed netlist, scan chains and all, against the RTL in functional mode
equivalence: place
	$(EQUIVALENCE) $(PLACE_DIR)/marietta_dmx.v $(SYNTH_DIR)/stages $(BUILD)/equivalence $(THREADS) $(RTL) \
	    > $(BUILD)/equivalence.log 2>&1 || { tail -5 $(BUILD)/equivalence.log; exit 1; }
	@tail -1 $(BUILD)/equivalence.log

# The flow through global placement fails on an unconstrained endpoint or a
# name that matches nothing (early sign-off), on an unconnected supply pin
# (the placement checks) and on an illegal macro (the floorplan check).
ci-flow: place check-floorplan early

# Sign-off's function checks on the RTL and the testbench. The 1.25 GHz
# grade runs the bench at its own period on the same RTL.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function: grade-check
	signoff run $(SIGNOFF) --only $(FUNCTION_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/marietta_dmx.function
	signoff run $(SIGNOFF_1250) --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff/marietta_dmx_1250.function

# The landing checks: function, the front end unit testbench and the rules
# testbench with their fault runs, the macro clock gates, the host crossing
# runs, the drive offsets of the bench inputs, the flow through global
# placement with its early sign-off, the placed netlist proved equal to the
# RTL, the floorplan and utilization checks seen failing on damaged copies,
# and the layout built for the chain and spare checks. After the placement,
# the simulations with the early sign-off and the layout run as two lanes
# side by side, each in order, since the fault runs of a lane read what the
# lane built before.
.PHONY: ci-function ci-layout early-runs
ci-function:
	$(MAKE) -j1 function unit-frontend unit-frontend-faults rules-bench rules-bench-faults macro-gates macro-gates-faults reset-bound reset-bound-fault \
	    host-phases host-phases-fault drive-offsets drive-offsets-fault early-runs

ci-layout:
	$(MAKE) -j1 check-floorplan equivalence chain-faults floorplan-faults utilization-fault \
	    layout spare-faults shift-data-pins shift-data-pins-fault

ci:
	$(MAKE) place
	$(MAKE) -j2 ci-function ci-layout

versions:
	@$(TOOL_VERSIONS)

# The constraints and design description of the 1.25 GHz grade are written
# from those of the 1.0625 GHz grade.
.PHONY: grade-files grade-check
grade-files:
	$(PYTHON) scripts/grade_files.py

grade-check:
	$(PYTHON) scripts/grade_files.py --check

clean:
	rm -rf $(SYNTH_DIR) $(UNITS_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/equivalence

include flow/late.mk
include flow/handoff.mk
include tests/tests.mk
include scripts/paths.mk
include scripts/plan.mk

# ============================================================================
# Sign-off and release
# ============================================================================

.PHONY: lef-compare lef-reference pin-plan frame-compare frame-reference release-views release-checks

# The abstract of release 1.1, whose own abstract stands in tests/fixtures
# without its obstructions. Releases 1.2 to 1.5 kept its outline and pins.
LEF_REFERENCE := tests/fixtures/marietta_dmx_rel1.1.lef

# From release 1.6 the outline is smaller, so the size and pin places
# change. Every pin keeps its name, kind, layers and side, and each side
# keeps the order of its pins.
lef-compare: handoff
	$(PYTHON) scripts/lef_compare.py --order $(LEF_REFERENCE) $(HANDOFF_DIR)/marietta_dmx.lef

# The pin plan of the floorplan, from the abstract of release 1.1
pin-plan:
	$(PYTHON) scripts/pin_plan.py $(LEF_REFERENCE) flow/pin_plan.tsv --source "the release 1.1 abstract (commit fdaff71)"

# Writes the reference from the hand-off LEF of a build of release 1.1,
# given as REFERENCE_SOURCE
lef-reference:
	@test -f "$(REFERENCE_SOURCE)" || { echo "lef-reference: REFERENCE_SOURCE names no file"; exit 1; }
	{ echo "# Abstract of release 1.1 (commit fdaff71), outline and pins only. Written by"; \
	  echo "# make lef-reference from the hand-off LEF of that release, without its"; \
	  echo "# obstructions and tool line."; \
	  grep -v '^# generated-by' $(REFERENCE_SOURCE) | awk '/^  OBS/{skip=1} skip&&/^  END/{skip=0; next} !skip'; \
	} > $(LEF_REFERENCE)

frame-compare: finish
	$(PYTHON) scripts/frame_compare.py $(FRAME_REFERENCE) $(FINAL_DIR)/marietta_dmx.def

# Writes the frame reference from the DEF given as FRAME_SOURCE, with the
# layout named in its header by FRAME_LAYOUT (such as "the final layout of
# release 1.6")
frame-reference:
	@test -f "$(FRAME_SOURCE)" || { echo "frame-reference: FRAME_SOURCE names no file"; exit 1; }
	@test -n "$(FRAME_LAYOUT)" || { echo "frame-reference: FRAME_LAYOUT must name the layout"; exit 1; }
	$(PYTHON) scripts/frame_compare.py --write $(FRAME_REFERENCE) $(FRAME_SOURCE) \
	    --source "$(FRAME_LAYOUT)" --generator "make frame-reference"

# An own check that misses passes here only while signoff/pending lists it
# under its target's name, with its figure and cause.
listed = $(MAKE) -j4 $(1) THREADS=2 || { grep -q '^$(1) ' signoff/pending && echo "$(1): the miss stands in signoff/pending"; }

# The hand-off rules take the final files as they stand, so the layout is
# finished before its views are made.
release-views:
	$(MAKE) finish gds picture
	$(MAKE) -j4 handoff THREADS=2

release-checks:
	$(MAKE) checks macro-gates shift-data-pins-fault final-timing-fault
	$(call listed,handoff-check)
	$(MAKE) lef-compare lef-compare-fault frame-compare
	$(MAKE) correlation

# Every level from the RTL to GDS, the whole sign-off of each grade, then
# the own checks
signoff: release-views
	signoff run $(SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff/marietta_dmx
	signoff run $(SIGNOFF_1250) -j $(THREADS) --out $(BUILD)/signoff/marietta_dmx_1250
	$(MAKE) release-checks CORRELATION_SIGNOFF="1062:$(BUILD)/signoff/marietta_dmx 1250:$(BUILD)/signoff/marietta_dmx_1250"

# The same with the release bars, under which nothing may be open
release: release-views
	signoff run $(SIGNOFF) --release -j $(THREADS) --out $(BUILD)/signoff/marietta_dmx.release
	signoff run $(SIGNOFF_1250) --release -j $(THREADS) --out $(BUILD)/signoff/marietta_dmx_1250.release
	$(MAKE) release-checks
