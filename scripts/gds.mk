# ============================================================================
# gds.mk : layer comparison of two layouts
# ============================================================================

# Included by the Makefile after flow/late.mk, whose FINAL_DIR names the
# released layout by default. Neither target builds a GDS: each runs on the
# files that are there and fails when one is missing.

GDS_BASE       ?= $(FINAL_DIR)/marietta_dmx.gds
GDS_CHANGED    ?=
GDS_ALLOWED    ?=
GDS_REPORT     ?= $(BUILD)/gds_compare/compare.rpt
GDS_FAULTS_DIR ?= $(BUILD)/gds_compare/faults

.PHONY: gds-compare gds-compare-faults

# GDS_ALLOWED lists the masks that may differ, as in GDS_ALLOWED="M2 V2 M3".
# Left empty, any metal or via layer may differ and only the base layers
# are held.
gds-compare:
	@test -n "$(GDS_CHANGED)" || { echo "gds-compare: name the changed layout, as in GDS_CHANGED=path.gds"; exit 1; }
	@mkdir -p $(dir $(GDS_REPORT))
	$(PYTHON) scripts/gds_compare.py $(GDS_BASE) $(GDS_CHANGED) --threads $(THREADS) --report $(GDS_REPORT) \
	    $(if $(strip $(GDS_ALLOWED)),--allowed "$(strip $(GDS_ALLOWED))")

# The comparison on damaged copies of GDS_BASE in the build folder. The
# unchanged file must pass and every copy must fail as planted.
gds-compare-faults:
	$(PYTHON) tests/gds_compare/faults.py --gds $(GDS_BASE) --work $(GDS_FAULTS_DIR) --threads $(THREADS)
