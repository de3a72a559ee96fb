# ============================================================================
# eco2.mk : metal-only ECO of release 1.3 on the 1.2 layout
# ============================================================================

ECO2_PATCH     ?= eco/port_hold.patch
ECO2_DIR       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_ROUTE_DIR := $(ECO2_DIR)/route
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_CHECKS    := $(ECO2_DIR)/checks
ECO2_SIGNOFF   ?= signoff/marietta_dmx_eco2.toml

# Trees of the project that the patch touches, and the RTL of the copy
ECO2_PATCHED   := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO2_PATCH))
ECO2_TREES     := $(sort rtl $(filter tb tests model,$(foreach path,$(ECO2_PATCHED),$(firstword $(subst /, ,$(path))))))
ECO2_RTL       := $(sort $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL)) $(addprefix $(ECO2_SRC)/,$(filter rtl/%.sv,$(ECO2_PATCHED))))
ECO2_TREE_FILES = $(shell find $(ECO2_TREES) -type f -not -name '*.pyc' | sort)

# The sub-make of eco2-checks points the 1.2 rules at the ECO folders, so
# the ECO's own rules stay out of it.
ifeq ($(ECO2_CHECKING),)

.PHONY: eco2-rtl eco2-synth eco2 eco2-gds eco2-picture eco2-checks eco2-equivalence eco2-paths eco2-fault-patch clean-eco2

eco2-rtl:     $(ECO2_SRC)/patch.log
eco2-synth:   $(ECO2_SYNTH_DIR)/marietta_dmx.v
eco2:         $(ECO2_FINAL_DIR)/marietta_dmx.odb
eco2-gds:     $(ECO2_FINAL_DIR)/marietta_dmx.gds
eco2-picture: $(ECO2_FINAL_DIR)/marietta_dmx.png

# ============================================================================
# Content stamps
# ============================================================================

$(ECO2_DIR)/rtl_inputs.sha256: FORCE
	$(call stamp,$(ECO2_TREE_FILES) $(ECO2_PATCH))

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SRC)/patch.log FORCE
	$(call stamp,$(ECO2_RTL) $(FUNC_SDC) tools/synthesize.tcl)

# The edit reads the placement's spare listing and the 1.2 final database.
ECO2_SCRIPTS := flow/setup.tcl flow/eco2.tcl flow/eco2_load.tcl scripts/def_splice.py

$(ECO2_ROUTE_DIR)/inputs.sha256: $(FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(FINAL_DIR)/inputs.sha256 $(PLACE_DIR)/spares.rpt $(ECO2_SCRIPTS))

$(ECO2_FINAL_DIR)/inputs.sha256: $(ECO2_ROUTE_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO2_ROUTE_DIR)/inputs.sha256 $(LATE_COMMON) flow/finish.tcl)

$(ECO2_FINAL_DIR)/gds_inputs.sha256: $(ECO2_FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO2_FINAL_DIR)/inputs.sha256 flow/gds.py)

$(ECO2_FINAL_DIR)/picture_inputs.sha256: $(ECO2_FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO2_FINAL_DIR)/inputs.sha256 flow/picture.tcl)

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

# The copy is made afresh each time, so that a patch that does not apply
# exactly (no fuzz, no rejects) leaves no log behind and fails again.
$(ECO2_SRC)/patch.log: $(ECO2_DIR)/rtl_inputs.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREES) $(ECO2_SRC)/
	cd $(ECO2_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $(abspath $(ECO2_PATCH)) > patch.part || { cat patch.part; exit 1; }
	@cat $(ECO2_SRC)/patch.part; mv $(ECO2_SRC)/patch.part $@

# The netlist of the patched RTL is the reference of the equivalence check
# only. The layout keeps the cells of release 1.2.
$(ECO2_SYNTH_DIR)/marietta_dmx.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) flat $@ $(FUNC_SDC) $(ECO2_SYNTH_DIR) $(THREADS) $(ECO2_RTL) \
	    > $(ECO2_SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synthesis.log; exit 1; }
	@cat $(ECO2_SYNTH_DIR)/thresholds.rpt

# ============================================================================
# ECO on the 1.2 layout
# ============================================================================

# The edit rewires spares on the signed-off final database, fill and all.
# Only the touched nets are routed, in a scratch session that holds every
# other wire fixed, and their wiring is spliced into the patched DEF, so
# every other statement of the layout stays that of release 1.2. The 1.2
# finish script then checks and extracts the result.
$(ECO2_ROUTE_DIR)/marietta_dmx.odb: $(ECO2_ROUTE_DIR)/inputs.sha256
	DMX_SPARES=$(PLACE_DIR)/spares.rpt $(call layout_stage,$(FINAL_DIR),$(ECO2_ROUTE_DIR),flow/eco2.tcl)
	@grep -E '^eco2:' $(ECO2_ROUTE_DIR)/eco2.log
	$(PYTHON) scripts/def_splice.py --base $(ECO2_ROUTE_DIR)/patched.def --routed $(ECO2_ROUTE_DIR)/scratch.def \
	    --nets $(ECO2_ROUTE_DIR)/touched_nets.txt --output $(ECO2_ROUTE_DIR)/eco2.def
	$(call layout_stage,$(ECO2_ROUTE_DIR),$(ECO2_ROUTE_DIR),flow/eco2_load.tcl)

$(ECO2_FINAL_DIR)/marietta_dmx.odb: $(ECO2_FINAL_DIR)/inputs.sha256
	$(call layout_stage,$(ECO2_ROUTE_DIR),$(ECO2_FINAL_DIR),flow/finish.tcl)
	@grep -E '^(finish:|worst slack)' $(ECO2_FINAL_DIR)/finish.log

# ============================================================================
# GDS and picture
# ============================================================================

$(ECO2_FINAL_DIR)/marietta_dmx.gds: $(ECO2_FINAL_DIR)/gds_inputs.sha256
	$(PYTHON) flow/gds.py --def $(ECO2_FINAL_DIR)/marietta_dmx.def --output $@ --allow-empty 'fake.*' \
	    > $(ECO2_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(ECO2_FINAL_DIR)/gds.log

$(ECO2_FINAL_DIR)/marietta_dmx.png: $(ECO2_FINAL_DIR)/picture_inputs.sha256
	QT_QPA_PLATFORM=offscreen DMX_DEF=$(ECO2_FINAL_DIR)/marietta_dmx.def DMX_PICTURE=$@ \
	    $(VIEWER) flow/picture.tcl > $(ECO2_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO2_FINAL_DIR)/picture.log; exit 1; }

# ============================================================================
# Own checks
# ============================================================================

# The ECO's final netlist, scan chains and spares and all, against the
# patched RTL in functional mode, with the patched copy's synthesis stages
# as hints
eco2-equivalence: eco2 eco2-synth
	EQUIVALENCE_RENAME=$(ECO2_ROUTE_DIR)/registers.txt \
	    $(EQUIVALENCE) $(ECO2_FINAL_DIR)/marietta_dmx.v $(ECO2_SYNTH_DIR)/stages $(ECO2_DIR)/equivalence $(THREADS) \
	    $(ECO2_RTL) > $(ECO2_DIR)/equivalence.log 2>&1 || { tail -5 $(ECO2_DIR)/equivalence.log; exit 1; }
	@tail -1 $(ECO2_DIR)/equivalence.log

# The 1.2 checks, pointed at the ECO's netlists. The sub-make takes the ECO
# files as they stand and never rebuilds them through the 1.2 rules.
ECO2_CHECK_TARGETS := clock-report vt-share scan-shift reset-final gate-workload

eco2-checks: eco2
	$(MAKE) -o $(ECO2_FINAL_DIR)/marietta_dmx.odb -o $(ECO2_SYNTH_DIR)/marietta_dmx.v \
	    ECO2_CHECKING=1 FINAL_DIR=$(ECO2_FINAL_DIR) SYNTH_DIR=$(ECO2_SYNTH_DIR) CHECKS_DIR=$(ECO2_CHECKS) \
	    SIM_DIR=$(ECO2_DIR)/simulation GATE_NETLISTS=$(ECO2_FINAL_DIR)/marietta_dmx.v $(ECO2_CHECK_TARGETS)

# The timing of the paths through the used spares, at SS and FF, for the
# run record
eco2-paths: eco2
	@mkdir -p $(ECO2_CHECKS)
	@for corner in slow fast; do \
	    DMX_CORNER=$$corner DMX_NETLIST=$(ECO2_FINAL_DIR)/marietta_dmx.v DMX_SPEF=$(ECO2_FINAL_DIR)/marietta_dmx.spef \
	    DMX_SDC=$(FUNC_SDC) DMX_SPARES_USED=$(ECO2_ROUTE_DIR)/spares_used.tsv \
	    $(TIMER) scripts/eco2_paths.tcl > $(ECO2_CHECKS)/paths_$$corner.rpt 2>&1 || exit 1; \
	    grep -E '^(====|Startpoint|.*slack)' $(ECO2_CHECKS)/paths_$$corner.rpt; \
	done

# The sign-off fault takes the hold out of pl_ready's next state in the
# patched copy in the build folder, and leaves the ports as they are. It is
# written from the copy, so a new patch needs only this target run again.
ECO2_FAULT := tests/faults/eco2_hold_removed.patch

eco2-fault-patch: $(ECO2_SRC)/patch.log
	@mkdir -p $(dir $(ECO2_FAULT)) $(ECO2_DIR)/fault
	@sed 's/pl_ready <= write_room & ~port_closed;/pl_ready <= write_room;/' $(ECO2_SRC)/rtl/dmx_ingress.sv \
	    > $(ECO2_DIR)/fault/dmx_ingress.sv
	@{ echo "deliberate test bug: the ECO copy of the RTL opens the payload port at the end of a core reset again"; \
	   echo "written by make eco2-fault-patch from the copy patched by $(ECO2_PATCH)"; \
	   diff -u --label a/build/eco2/src/rtl/dmx_ingress.sv --label b/build/eco2/src/rtl/dmx_ingress.sv \
	       $(ECO2_SRC)/rtl/dmx_ingress.sv $(ECO2_DIR)/fault/dmx_ingress.sv; \
	   test $$? -eq 1 || exit 1; } > $(ECO2_FAULT)
	@grep -c '^@@' $(ECO2_FAULT) | sed 's|^|eco2-fault-patch: hunks |'

clean-eco2:
	rm -rf $(ECO2_DIR)

endif
