# ============================================================================
# paths.mk : routed path record of the final layout
# ============================================================================

# Included by the Makefile, whose BUILD, THREADS, PYTHON, FUNC_SDC,
# SHIFT_SDC, stamp and FORCE this file uses. The layout is read as it stands
# in PATHS_LAYOUT and is never rebuilt by this target. A record that is only
# a check goes outside runs/ by PATH_RECORD.

RUN           ?=
PATHS_LAYOUT  ?= $(BUILD)/final
PATHS_DIR     ?= $(BUILD)/paths
PATH_CLASSES  ?= scripts/path_classes.tcl
CHAIN_CLASSES ?= scripts/chain_classes.tcl
PATH_RECORD   ?= runs/paths_$(RUN).rst
PATH_READING  ?= runs/paths_$(RUN)_reading.rst
TIMER         ?= sta -no_init -exit

PATH_INPUTS := $(PATHS_LAYOUT)/marietta_dmx.v $(PATHS_LAYOUT)/marietta_dmx.spef $(FUNC_SDC) \
               $(PATH_CLASSES) scripts/path_record.tcl scripts/path_crossings.tcl
SHIFT_PATH_INPUTS := $(PATHS_LAYOUT)/marietta_dmx.v $(PATHS_LAYOUT)/marietta_dmx.spef $(SHIFT_SDC) \
                     $(CHAIN_CLASSES) scripts/path_record.tcl scripts/path_chains.tcl

.PHONY: path-record

ifneq ($(filter path-record,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error path-record: name the run, as in RUN=full3)
endif
endif

# ============================================================================
# Content stamp
# ============================================================================

$(PATHS_DIR)/inputs.sha256: FORCE
	@for input in $(PATH_INPUTS); do \
	    test -r $$input || { echo "path-record: cannot read $$input"; exit 1; }; \
	done
	$(call stamp,$(PATH_INPUTS))

$(PATHS_DIR)/shift_inputs.sha256: FORCE
	@for input in $(SHIFT_PATH_INPUTS); do \
	    test -r $$input || { echo "path-record: cannot read $$input"; exit 1; }; \
	done
	$(call stamp,$(SHIFT_PATH_INPUTS))

# ============================================================================
# Paths at SS and FF
# ============================================================================

# One timer session for each corner, setup at SS and hold at FF. Each
# also writes the functional clock of every register for the shift session
# of its corner.
$(PATHS_DIR)/paths_%.tsv: $(PATHS_DIR)/inputs.sha256
	DMX_MODE=func DMX_CORNER=$* DMX_NETLIST=$(PATHS_LAYOUT)/marietta_dmx.v DMX_SPEF=$(PATHS_LAYOUT)/marietta_dmx.spef \
	DMX_SDC=$(FUNC_SDC) DMX_PATH_CLASSES=$(PATH_CLASSES) DMX_OUTPUT=$(PATHS_DIR) DMX_THREADS=$(THREADS) \
	    $(TIMER) scripts/path_record.tcl > $(PATHS_DIR)/paths_$*.log 2>&1 \
	    || { grep '^path_record:' $(PATHS_DIR)/paths_$*.log || tail -20 $(PATHS_DIR)/paths_$*.log; exit 1; }
	@grep '^path_record:' $(PATHS_DIR)/paths_$*.log

# ============================================================================
# Scan shift paths at SS and FF
# ============================================================================

# The shift sessions read copies of the sequential libraries in which the
# clock gates pass the clock with the test enable held at 1.
$(PATHS_DIR)/liberty/%/libraries.txt: scripts/handoff_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_liberty.py --platform $(FLOW_HOME)/platforms/asap7 --corner $* \
	    --output $(@D) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

$(PATHS_DIR)/shift_slow.tsv: $(PATHS_DIR)/liberty/SS/libraries.txt
$(PATHS_DIR)/shift_fast.tsv: $(PATHS_DIR)/liberty/FF/libraries.txt

$(PATHS_DIR)/shift_%.tsv: $(PATHS_DIR)/shift_inputs.sha256 $(PATHS_DIR)/paths_%.tsv
	DMX_MODE=shift DMX_CORNER=$* DMX_NETLIST=$(PATHS_LAYOUT)/marietta_dmx.v DMX_SPEF=$(PATHS_LAYOUT)/marietta_dmx.spef \
	DMX_SDC=$(SHIFT_SDC) DMX_CHAIN_CLASSES=$(CHAIN_CLASSES) DMX_LIBRARIES=$(filter %/libraries.txt,$^) \
	DMX_REGISTER_CLOCKS=$(PATHS_DIR)/clocks_$*.tsv DMX_OUTPUT=$(PATHS_DIR) DMX_THREADS=$(THREADS) \
	    $(TIMER) scripts/path_record.tcl > $(PATHS_DIR)/shift_$*.log 2>&1 \
	    || { grep '^path_record:' $(PATHS_DIR)/shift_$*.log || tail -20 $(PATHS_DIR)/shift_$*.log; exit 1; }
	@grep '^path_record:' $(PATHS_DIR)/shift_$*.log

# ============================================================================
# Record
# ============================================================================

# The reading in PATH_READING is written by hand for each run and copied
# into the record as its last section.
path-record: $(PATHS_DIR)/paths_slow.tsv $(PATHS_DIR)/paths_fast.tsv \
             $(PATHS_DIR)/shift_slow.tsv $(PATHS_DIR)/shift_fast.tsv
	$(PYTHON) scripts/path_record.py --run $(RUN) --paths $(PATHS_DIR) \
	    --netlist $(PATHS_LAYOUT)/marietta_dmx.v --spef $(PATHS_LAYOUT)/marietta_dmx.spef \
	    --commit $$(git rev-parse --short HEAD) --target "make path-record RUN=$(RUN)" \
	    --reading $(PATH_READING) --output $(PATH_RECORD)
