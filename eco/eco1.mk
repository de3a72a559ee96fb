# ============================================================================
# eco1.mk : functional ECO of release 1.1 on the 1.0 layout
# ============================================================================

ECO1_PATCH     ?= eco/ring_close_rule.patch
ECO1_DIR       := $(BUILD)/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_ROUTE_DIR := $(ECO1_DIR)/route
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_CHECKS    := $(ECO1_DIR)/checks
ECO1_SIGNOFF   ?= signoff/marietta_dmx_eco1.toml

# Trees of the project that the patch touches, and the RTL of the copy
ECO1_PATCHED   := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO1_PATCH))
ECO1_TREES     := $(sort rtl $(filter tb tests model,$(foreach path,$(ECO1_PATCHED),$(firstword $(subst /, ,$(path))))))
ECO1_RTL       := $(sort $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL)) $(addprefix $(ECO1_SRC)/,$(filter rtl/%.sv,$(ECO1_PATCHED))))
ECO1_TREE_FILES = $(shell find $(ECO1_TREES) -type f -not -name '*.pyc' | sort)

# The sub-make of eco1-checks points the 1.0 rules at the ECO folders, so
# the ECO's own rules stay out of it.
ifeq ($(ECO1_CHECKING),)

.PHONY: eco1-rtl eco1-synth eco1 eco1-gds eco1-picture eco1-signoff eco1-checks eco1-fault-patch clean-eco1

eco1-rtl:     $(ECO1_SRC)/patch.log
eco1-synth:   $(ECO1_SYNTH_DIR)/marietta_dmx.v
eco1:         $(ECO1_FINAL_DIR)/marietta_dmx.odb
eco1-gds:     $(ECO1_FINAL_DIR)/marietta_dmx.gds
eco1-picture: $(ECO1_FINAL_DIR)/marietta_dmx.png

# ============================================================================
# Content stamps
# ============================================================================

$(ECO1_DIR)/rtl_inputs.sha256: FORCE
	$(call stamp,$(ECO1_TREE_FILES) $(ECO1_PATCH))

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SRC)/patch.log FORCE
	$(call stamp,$(ECO1_RTL) $(FUNC_SDC) tools/synthesize.tcl)

$(ECO1_ROUTE_DIR)/inputs.sha256: $(FINAL_DIR)/marietta_dmx.odb $(SYNTH_DIR)/marietta_dmx.v $(ECO1_SYNTH_DIR)/marietta_dmx.v FORCE
	$(call stamp,$(FINAL_DIR)/inputs.sha256 $(SYNTH_DIR)/marietta_dmx.v $(ECO1_SYNTH_DIR)/marietta_dmx.v $(ECO1_RTL) \
	    $(LATE_COMMON) flow/eco1.tcl)

$(ECO1_FINAL_DIR)/inputs.sha256: $(ECO1_ROUTE_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO1_ROUTE_DIR)/inputs.sha256 $(LATE_COMMON) flow/finish.tcl)

$(ECO1_FINAL_DIR)/gds_inputs.sha256: $(ECO1_FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO1_FINAL_DIR)/inputs.sha256 flow/gds.py)

$(ECO1_FINAL_DIR)/picture_inputs.sha256: $(ECO1_FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO1_FINAL_DIR)/inputs.sha256 flow/picture.tcl)

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

# The copy is made afresh each time, so that a patch that does not apply
# exactly (no fuzz, no rejects) leaves no log behind and fails again.
$(ECO1_SRC)/patch.log: $(ECO1_DIR)/rtl_inputs.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	cd $(ECO1_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $(abspath $(ECO1_PATCH)) > patch.part || { cat patch.part; exit 1; }
	@cat $(ECO1_SRC)/patch.part; mv $(ECO1_SRC)/patch.part $@

$(ECO1_SYNTH_DIR)/marietta_dmx.v: $(ECO1_SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) flat $@ $(FUNC_SDC) $(ECO1_SYNTH_DIR) $(THREADS) $(ECO1_RTL) \
	    > $(ECO1_SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synthesis.log; exit 1; }
	@cat $(ECO1_SYNTH_DIR)/thresholds.rpt

# ============================================================================
# ECO on the 1.0 layout
# ============================================================================

# The edit starts from the signed-off final database, fill and all, so that
# every cell and wire that the ECO leaves alone is the one of release 1.0.
# The routed result is then filled, checked and extracted by the 1.0 finish
# script.
$(ECO1_ROUTE_DIR)/marietta_dmx.odb: $(ECO1_ROUTE_DIR)/inputs.sha256
	DMX_NETLIST=$(ECO1_SYNTH_DIR)/marietta_dmx.v DMX_BASE_NETLIST=$(SYNTH_DIR)/marietta_dmx.v DMX_RTL="$(ECO1_RTL)" \
	DMX_PATCHED_RTL="$(addprefix $(ECO1_SRC)/,$(filter rtl/%,$(ECO1_PATCHED)))" \
	    $(call layout_stage,$(FINAL_DIR),$(ECO1_ROUTE_DIR),flow/eco1.tcl)
	@grep -E '^eco1:' $(ECO1_ROUTE_DIR)/eco1.log
	@sed -n '1,/^$$/p' $(ECO1_ROUTE_DIR)/eco1.rpt

$(ECO1_FINAL_DIR)/marietta_dmx.odb: $(ECO1_FINAL_DIR)/inputs.sha256
	$(call layout_stage,$(ECO1_ROUTE_DIR),$(ECO1_FINAL_DIR),flow/finish.tcl)
	@grep -E '^(finish:|worst slack)' $(ECO1_FINAL_DIR)/finish.log

# ============================================================================
# GDS and picture
# ============================================================================

$(ECO1_FINAL_DIR)/marietta_dmx.gds: $(ECO1_FINAL_DIR)/gds_inputs.sha256
	$(PYTHON) flow/gds.py --def $(ECO1_FINAL_DIR)/marietta_dmx.def --output $@ --allow-empty 'fake.*' \
	    > $(ECO1_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(ECO1_FINAL_DIR)/gds.log

$(ECO1_FINAL_DIR)/marietta_dmx.png: $(ECO1_FINAL_DIR)/picture_inputs.sha256
	QT_QPA_PLATFORM=offscreen DMX_DEF=$(ECO1_FINAL_DIR)/marietta_dmx.def DMX_PICTURE=$@ \
	    $(VIEWER) flow/picture.tcl > $(ECO1_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO1_FINAL_DIR)/picture.log; exit 1; }

# ============================================================================
# Sign-off and own checks
# ============================================================================

eco1-signoff: eco1 eco1-gds eco1-picture
	signoff run $(ECO1_SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff/marietta_dmx_eco1
	$(MAKE) eco1-checks

# The 1.0 checks, pointed at the ECO's netlists. The sub-make takes the ECO
# files as they stand and never rebuilds them through the 1.0 rules.
ECO1_CHECK_TARGETS := clock-report vt-share scan-shift reset-synth reset-final gate-workload

eco1-checks: eco1
	$(MAKE) -o $(ECO1_FINAL_DIR)/marietta_dmx.odb -o $(ECO1_SYNTH_DIR)/marietta_dmx.v \
	    ECO1_CHECKING=1 FINAL_DIR=$(ECO1_FINAL_DIR) SYNTH_DIR=$(ECO1_SYNTH_DIR) CHECKS_DIR=$(ECO1_CHECKS) \
	    SIM_DIR=$(ECO1_DIR)/simulation $(ECO1_CHECK_TARGETS)

# The sign-off fault puts the 1.0 rule back into the patched copy in the
# build folder. It is written from the patch and the copy, so a new patch
# needs only this target run again.
ECO1_FAULT := tests/faults/eco1_rule_reverted.patch

eco1-fault-patch: $(ECO1_SRC)/patch.log
	@mkdir -p $(dir $(ECO1_FAULT))
	@{ echo "deliberate test bug: the ECO copy of the RTL gets the 1.0 allocation rule back"; \
	   echo "written by make eco1-fault-patch from $(ECO1_PATCH)"; \
	   for file in $(filter rtl/%,$(ECO1_PATCHED)); do \
	       diff -u --label a/build/eco1/src/$$file --label b/build/eco1/src/$$file \
	           $(ECO1_SRC)/$$file $$file; \
	       test $$? -le 1 || exit 1; \
	   done; } > $(ECO1_FAULT)
	@grep -c '^@@' $(ECO1_FAULT) | sed 's|^|eco1-fault-patch: hunks |'

clean-eco1:
	rm -rf $(ECO1_DIR)

endif
