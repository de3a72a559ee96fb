# ============================================================================
# handoff.mk : views of the finished block for the chip top
# ============================================================================

# Included by the Makefile after late.mk, whose FINAL_DIR and TIMER this file
# uses along with BUILD, PYTHON, THREADS, LAYOUT, FUNC_SDC_1062,
# FUNC_SDC_1250 and SHIFT_SDC. Nothing here builds the layout. The views are
# made from the final files as they stand, so `make finish gds` comes first.

HANDOFF_SOURCE  ?= $(FINAL_DIR)
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_SCRATCH ?= $(BUILD)/handoff_scratch
HANDOFF_CASES   := func_ss func_tt func_ff func1250_ss func1250_tt func1250_ff shift_ss shift_ff
HANDOFF_FILES   := marietta_dmx.odb marietta_dmx.v marietta_dmx.spef marietta_dmx.gds

HANDOFF_VIEWS := $(HANDOFF_DIR)/marietta_dmx.gds \
                 $(HANDOFF_DIR)/marietta_dmx.lef \
                 $(HANDOFF_DIR)/marietta_dmx.v \
                 $(HANDOFF_DIR)/marietta_dmx.spef \
                 $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/marietta_dmx_$(case).sdc \
                     $(HANDOFF_DIR)/marietta_dmx_$(case).model.sdc $(HANDOFF_DIR)/marietta_dmx_$(case).lib)

HANDOFF_CHECKS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_LOGS)/check/$(case).compare) \
                  $(HANDOFF_LOGS)/check/lef.ok

# Each functional case is made at both speed grades from one layout. The
# cases of the 1.0625 GHz grade keep their names of release 1.4, and those
# of the 1.25 GHz grade carry 1250. Scan shift serves both grades.
HANDOFF_SDC_func       := $(FUNC_SDC_1062)
HANDOFF_SDC_func1250   := $(FUNC_SDC_1250)
HANDOFF_SDC_shift      := $(SHIFT_SDC)
HANDOFF_GRADE_func     := 1.0625 GHz
HANDOFF_GRADE_func1250 := 1.25 GHz

# Parts of a case name such as func1250_ss
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_timing = $(if $(filter shift,$(call handoff_mode,$(1))),shift,func)
handoff_corner = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)
handoff_sdc    = $(HANDOFF_SDC_$(call handoff_mode,$(1)))
handoff_grade  = $(HANDOFF_GRADE_$(call handoff_mode,$(1)))

# File stem that a constraints session gives a case, and the end of the
# title line that names the case's grade
handoff_stem  = marietta_dmx_$(call handoff_timing,$(1))_$(word 2,$(subst _, ,$(1)))
comma        := ,
handoff_title = $(if $(call handoff_grade,$(1)),$(comma) $(call handoff_grade,$(1)) grade)

.PHONY: handoff handoff-check clean-handoff

handoff: $(HANDOFF_DIR)/manifest.txt

handoff-check: $(HANDOFF_LOGS)/models.rst

# ============================================================================
# Content stamp
# ============================================================================

$(HANDOFF_LOGS)/inputs.sha256: FORCE
	@test -d $(HANDOFF_SOURCE) || { echo "handoff: no final layout in $(HANDOFF_SOURCE)"; exit 1; }
	$(call stamp,$(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_FILES)) $(FUNC_SDC_1062) $(FUNC_SDC_1250) $(SHIFT_SDC) \
	    flow/handoff.tcl flow/handoff_constraints.tcl scripts/handoff_liberty.py scripts/handoff_derate.py \
	    $(MODEL_TIMING))

# ============================================================================
# Copies of the final views
# ============================================================================

# The macros have no layout of their own and stay empty cells in the GDS.
$(HANDOFF_DIR)/marietta_dmx.gds $(HANDOFF_DIR)/marietta_dmx.spef: $(HANDOFF_DIR)/%: $(HANDOFF_LOGS)/inputs.sha256
	@mkdir -p $(@D)
	cp -f $(HANDOFF_SOURCE)/$* $@

# The final netlist leaves fill and taps out. A physical cell found in it
# all the same fails the copy.
$(HANDOFF_DIR)/marietta_dmx.v: $(HANDOFF_LOGS)/inputs.sha256
	@mkdir -p $(@D)
	cp -f $(HANDOFF_SOURCE)/marietta_dmx.v $@
	@if grep -qE '^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7' $@; then \
	    echo "handoff: physical cells in $@"; rm -f $@; exit 1; fi

# ============================================================================
# Kit libraries of each corner
# ============================================================================

$(HANDOFF_SCRATCH)/liberty/%/libraries.txt: scripts/handoff_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_liberty.py --platform $(FLOW_HOME)/platforms/asap7 --corner $* \
	    --output $(@D) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

# ============================================================================
# Constraints
# ============================================================================

# One timer session for each case writes the block's constraints as plain
# commands, for the netlist and for the model. The session names its files
# after the timing mode alone, so it writes them to a folder of the case,
# and they are copied under the case's name with its grade in the title.
define handoff_constraints_rule
$(HANDOFF_DIR)/marietta_dmx_$(1).sdc $(HANDOFF_DIR)/marietta_dmx_$(1).model.sdc &: \
        $(HANDOFF_DIR)/marietta_dmx.v $(HANDOFF_DIR)/marietta_dmx.spef \
        $(HANDOFF_SCRATCH)/liberty/$(call handoff_corner,$(1))/libraries.txt
	@mkdir -p $(HANDOFF_LOGS)
	@rm -rf $(HANDOFF_SCRATCH)/constraints/$(1)
	DMX_MODE=$(call handoff_timing,$(1)) DMX_CORNER=$(call handoff_corner,$(1)) \
	DMX_LIBRARIES=$(HANDOFF_SCRATCH)/liberty/$(call handoff_corner,$(1))/libraries.txt \
	DMX_NETLIST=$(HANDOFF_DIR)/marietta_dmx.v DMX_SPEF=$(HANDOFF_DIR)/marietta_dmx.spef \
	DMX_BLOCK_SDC=$(call handoff_sdc,$(1)) DMX_OUTPUT=$(HANDOFF_SCRATCH)/constraints/$(1) \
	    $(TIMER) flow/handoff_constraints.tcl > $(HANDOFF_LOGS)/constraints_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/constraints_$(1).log; rm -f $(HANDOFF_DIR)/marietta_dmx_$(1).*sdc; exit 1; }
	@grep '^handoff: .* reference' $(HANDOFF_LOGS)/constraints_$(1).log
	@for kind in sdc model.sdc; do \
	    sed "2s/^# $(call handoff_stem,$(1))\.$$$$kind : \(.*\)$$$$/# marietta_dmx_$(1).$$$$kind : \1$(call handoff_title,$(1))/" \
	        $(HANDOFF_SCRATCH)/constraints/$(1)/$(call handoff_stem,$(1)).$$$$kind > $(HANDOFF_DIR)/marietta_dmx_$(1).$$$$kind \
	        && sed -n 2p $(HANDOFF_DIR)/marietta_dmx_$(1).$$$$kind | grep -q "^# marietta_dmx_$(1)\.$$$$kind : " \
	        || { echo "handoff: marietta_dmx_$(1).$$$$kind has no title of its own"; \
	             rm -f $(HANDOFF_DIR)/marietta_dmx_$(1).*sdc; exit 1; }; \
	done
endef
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_constraints_rule,$(case))))

# ============================================================================
# Timing models
# ============================================================================

# The model writer leaves the design's derates out of the clock-to-output
# arcs, though it keeps them in the input checks, so the second step scales
# those arcs by the same factors. It also reindexes the input transitions by
# the port wire slews that the writer's session lists. The writer's session
# first takes the timing settings that make it time gates as the sign-off
# timer does.
define handoff_model_rule
$(HANDOFF_DIR)/marietta_dmx_$(1).lib: $(HANDOFF_DIR)/marietta_dmx_$(1).sdc $(MODEL_TIMING)
	@mkdir -p $(HANDOFF_LOGS)/raw
	DMX_MODE=$(call handoff_mode,$(1)) DMX_CORNER=$(call handoff_corner,$(1)) \
	DMX_LIBRARIES=$(HANDOFF_SCRATCH)/liberty/$(call handoff_corner,$(1))/libraries.txt \
	DMX_NETLIST=$(HANDOFF_DIR)/marietta_dmx.v DMX_SPEF=$(HANDOFF_DIR)/marietta_dmx.spef \
	DMX_SDC=$$< DMX_OUTPUT=$(HANDOFF_LOGS)/raw DMX_REPORTS=$(HANDOFF_LOGS)/raw DMX_THREADS=$(THREADS) \
	DMX_MODEL_TIMING=$(MODEL_TIMING) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/model_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/model_$(1).log; exit 1; }
	$(PYTHON) scripts/handoff_derate.py --sdc $$< --liberty $(HANDOFF_LOGS)/raw/marietta_dmx_$(1).lib \
	    --wires $(HANDOFF_LOGS)/raw/marietta_dmx_$(1).wires.tsv --output $$@
endef
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_model_rule,$(case))))

# ============================================================================
# Abstract
# ============================================================================

$(HANDOFF_DIR)/marietta_dmx.lef: $(HANDOFF_LOGS)/inputs.sha256
	@mkdir -p $(@D)
	DMX_LEF=1 DMX_INPUT=$(HANDOFF_SOURCE) DMX_OUTPUT=$(@D) DMX_THREADS=$(THREADS) \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/lef.log; rm -f $@; exit 1; }

# ============================================================================
# Manifest
# ============================================================================

# The final files must not change while the views are made from them.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	@grep -F ' $(HANDOFF_SOURCE)/' $(HANDOFF_LOGS)/inputs.sha256 | sha256sum --check --quiet \
	    || { echo "handoff: $(HANDOFF_SOURCE) changed while the views were made; run make handoff again"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --stamp $(HANDOFF_LOGS)/inputs.sha256 --output $@

# ============================================================================
# Checks
# ============================================================================

# The core clock of a functional case is held to its grade's period.
handoff_period = $(if $(call handoff_grade,$(1)),--block-sdc $(call handoff_sdc,$(1)))

# Each case is timed twice in fresh sessions: the netlist with its SPEF and
# plain constraints, then the model in a one-cell wrapper with the model's
# constraints. Both must read their constraints without a word from the
# timer, and their worst slack at every port must agree.
define handoff_check_rule
$(HANDOFF_LOGS)/check/$(1).netlist.tsv: $(HANDOFF_DIR)/marietta_dmx_$(1).sdc flow/handoff_check.tcl scripts/handoff_check.py
	@mkdir -p $$(@D)
	DMX_VIEW=netlist DMX_MODE=$(call handoff_mode,$(1)) DMX_CORNER=$(call handoff_corner,$(1)) \
	DMX_LIBRARIES=$(HANDOFF_SCRATCH)/liberty/$(call handoff_corner,$(1))/libraries.txt \
	DMX_NETLIST=$(HANDOFF_DIR)/marietta_dmx.v DMX_SPEF=$(HANDOFF_DIR)/marietta_dmx.spef \
	DMX_SDC=$$< DMX_OUTPUT=$$@ $(TIMER) flow/handoff_check.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	$(PYTHON) scripts/handoff_check.py constraints --log $$(basename $$@).log --setup $$(basename $$@).setup \
	    --clocks $$(basename $$@).clocks --mode $(call handoff_timing,$(1)) --view netlist $(call handoff_period,$(1)) \
	    || { rm -f $$@; exit 1; }

$(HANDOFF_LOGS)/check/$(1).model.tsv: $(HANDOFF_DIR)/marietta_dmx_$(1).lib $(HANDOFF_DIR)/marietta_dmx_$(1).model.sdc \
        flow/handoff_check.tcl scripts/handoff_check.py
	@mkdir -p $$(@D)
	DMX_VIEW=model DMX_MODE=$(call handoff_mode,$(1)) DMX_CORNER=$(call handoff_corner,$(1)) \
	DMX_LIBRARIES=$(HANDOFF_SCRATCH)/liberty/$(call handoff_corner,$(1))/libraries.txt \
	DMX_MODEL=$(HANDOFF_DIR)/marietta_dmx_$(1).lib DMX_SDC=$(HANDOFF_DIR)/marietta_dmx_$(1).model.sdc \
	DMX_OUTPUT=$$@ $(TIMER) flow/handoff_check.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	$(PYTHON) scripts/handoff_check.py constraints --log $$(basename $$@).log --setup $$(basename $$@).setup \
	    --clocks $$(basename $$@).clocks --mode $(call handoff_timing,$(1)) --view model $(call handoff_period,$(1)) \
	    || { rm -f $$@; exit 1; }

$(HANDOFF_LOGS)/check/$(1).compare: $(HANDOFF_LOGS)/check/$(1).netlist.tsv $(HANDOFF_LOGS)/check/$(1).model.tsv
	$(PYTHON) scripts/handoff_check.py compare --case $(1) --netlist $$(word 1,$$^) --model $$(word 2,$$^) \
	    --output $$@
endef
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_check_rule,$(case))))

$(HANDOFF_LOGS)/check/lef.ok: $(HANDOFF_DIR)/marietta_dmx.lef scripts/handoff_check.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_check.py lef --lef $< --output $@

# The table of every case, for the run record. It is written even when a
# case misses, and the target then fails.
$(HANDOFF_LOGS)/models.rst: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_CHECKS)
	$(PYTHON) scripts/handoff_check.py table --manifest $< --output $@ \
	    $(foreach case,$(HANDOFF_CASES),$(HANDOFF_LOGS)/check/$(case).compare)

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
