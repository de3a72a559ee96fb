# ============================================================================
# paths.mk : routed path record of the final layout
# ============================================================================

# Included by the Makefile, whose BUILD, THREADS, PYTHON, FUNC_SDC, stamp
# and FORCE this file uses. The layout is read as it stands in PATHS_LAYOUT
# and is never rebuilt by this target.

RUN          ?=
PATHS_LAYOUT ?= $(BUILD)/final
PATHS_DIR    ?= $(BUILD)/paths
PATH_CLASSES ?= scripts/path_classes.tcl
PATH_RECORD  := runs/paths_$(RUN).rst
PATH_READING := runs/paths_$(RUN)_reading.rst
TIMER        ?= sta -no_init -exit

PATH_INPUTS := $(PATHS_LAYOUT)/marietta_dmx.v $(PATHS_LAYOUT)/marietta_dmx.spef $(FUNC_SDC) \
               $(PATH_CLASSES) scripts/path_record.tcl scripts/path_crossings.tcl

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

# ============================================================================
# Paths at SS and FF
# ============================================================================

# One timer session for each corner, setup at SS and hold at FF.
$(PATHS_DIR)/paths_%.tsv: $(PATHS_DIR)/inputs.sha256
	DMX_CORNER=$* DMX_NETLIST=$(PATHS_LAYOUT)/marietta_dmx.v DMX_SPEF=$(PATHS_LAYOUT)/marietta_dmx.spef \
	DMX_SDC=$(FUNC_SDC) DMX_PATH_CLASSES=$(PATH_CLASSES) DMX_OUTPUT=$(PATHS_DIR) DMX_THREADS=$(THREADS) \
	    $(TIMER) scripts/path_record.tcl > $(PATHS_DIR)/paths_$*.log 2>&1 \
	    || { grep '^path_record:' $(PATHS_DIR)/paths_$*.log || tail -20 $(PATHS_DIR)/paths_$*.log; exit 1; }
	@grep '^path_record:' $(PATHS_DIR)/paths_$*.log

# ============================================================================
# Record
# ============================================================================

# The reading in PATH_READING is written by hand for each run and copied
# into the record as its last section.
path-record: $(PATHS_DIR)/paths_slow.tsv $(PATHS_DIR)/paths_fast.tsv
	$(PYTHON) scripts/path_record.py --run $(RUN) --paths $(PATHS_DIR) \
	    --netlist $(PATHS_LAYOUT)/marietta_dmx.v --spef $(PATHS_LAYOUT)/marietta_dmx.spef \
	    --commit $$(git rev-parse --short HEAD) --target "make path-record RUN=$(RUN)" \
	    --reading $(PATH_READING) --output $(PATH_RECORD)
