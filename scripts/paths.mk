# ============================================================================
# paths.mk : routed path record of the final layout
# ============================================================================

# Included by the Makefile, whose BUILD, THREADS, PYTHON, FUNC_SDC,
# FUNC_SDC_1062, FUNC_SDC_1250, SHIFT_SDC, stamp and FORCE this file uses.
# The layout is read as it stands in PATHS_LAYOUT and is never rebuilt by
# this target. A record that is only a check goes outside runs/ by
# PATH_RECORD.

# GRADE=1062 or GRADE=1250 times the layout with the constraints of that
# speed grade, in a folder and record of the grade's own. Without GRADE the
# record takes FUNC_SDC, the constraints the layout was closed with.
RUN           ?=
GRADE         ?=
PATHS_SDC     := $(if $(GRADE),$(FUNC_SDC_$(GRADE)),$(FUNC_SDC))
PATHS_TAG     := $(if $(GRADE),_$(GRADE))
PATHS_LAYOUT  ?= $(BUILD)/final
PATHS_DIR     ?= $(BUILD)/paths$(PATHS_TAG)
PATH_CLASSES  ?= scripts/path_classes.tcl
CHAIN_CLASSES ?= scripts/chain_classes.tcl
PATH_RECORD   ?= runs/paths_$(RUN)$(PATHS_TAG).rst
PATH_READING  ?= runs/paths_$(RUN)$(PATHS_TAG)_reading.rst
SESSION       ?= openroad -no_init -exit
PATH_CORNERS  := slow typical fast

# Every timer session must end within PATH_TIME_LIMIT seconds, or the record
# fails. The sessions of the release 1.6 layout took 70 to 100 s each.
PATH_TIME_LIMIT ?= 1800
path_timer = timeout $(PATH_TIME_LIMIT) $(SESSION)
path_failed = { status=$$?; test $$status -ne 124 || echo "path_record: the $(1) session did not end within $(PATH_TIME_LIMIT) s"; \
	grep '^path_record:' $(2) || tail -20 $(2); exit 1; }

PATH_INPUTS := $(PATHS_LAYOUT)/marietta_dmx.v $(PATHS_LAYOUT)/marietta_dmx.spef $(PATHS_SDC) \
               $(PATH_CLASSES) scripts/path_record.tcl scripts/path_crossings.tcl
SHIFT_PATH_INPUTS := $(PATHS_LAYOUT)/marietta_dmx.v $(PATHS_LAYOUT)/marietta_dmx.spef $(SHIFT_SDC) \
                     $(CHAIN_CLASSES) scripts/path_record.tcl scripts/path_chains.tcl

.PHONY: path-record

ifneq ($(filter path-record,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error path-record: name the run, as in RUN=full3)
endif
ifeq ($(strip $(PATHS_SDC)),)
$(error path-record: GRADE is 1062 or 1250, not $(GRADE))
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
# Paths at SS, TT and FF
# ============================================================================

# One timer session for each corner, reading setup and hold. Each also
# writes the functional clock of every register for the shift session of
# its corner.
$(PATHS_DIR)/paths_%.tsv: $(PATHS_DIR)/inputs.sha256
	DMX_MODE=func DMX_CORNER=$* DMX_NETLIST=$(PATHS_LAYOUT)/marietta_dmx.v DMX_SPEF=$(PATHS_LAYOUT)/marietta_dmx.spef \
	DMX_SDC=$(PATHS_SDC) DMX_PATH_CLASSES=$(PATH_CLASSES) DMX_OUTPUT=$(PATHS_DIR) DMX_THREADS=$(THREADS) \
	    $(path_timer) scripts/path_record.tcl > $(PATHS_DIR)/paths_$*.log 2>&1 \
	    || $(call path_failed,functional $*,$(PATHS_DIR)/paths_$*.log)
	@grep '^path_record:' $(PATHS_DIR)/paths_$*.log

# ============================================================================
# Scan shift paths at SS, TT and FF
# ============================================================================

# The shift sessions read copies of the sequential libraries in which the
# clock gates pass the clock with the test enable held at 1.
$(PATHS_DIR)/liberty/%/libraries.txt: scripts/handoff_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_liberty.py --platform $(FLOW_HOME)/platforms/asap7 --corner $* \
	    --output $(@D) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

$(PATHS_DIR)/shift_slow.tsv: $(PATHS_DIR)/liberty/SS/libraries.txt
$(PATHS_DIR)/shift_typical.tsv: $(PATHS_DIR)/liberty/TT/libraries.txt
$(PATHS_DIR)/shift_fast.tsv: $(PATHS_DIR)/liberty/FF/libraries.txt

$(PATHS_DIR)/shift_%.tsv: $(PATHS_DIR)/shift_inputs.sha256 $(PATHS_DIR)/paths_%.tsv
	DMX_MODE=shift DMX_CORNER=$* DMX_NETLIST=$(PATHS_LAYOUT)/marietta_dmx.v DMX_SPEF=$(PATHS_LAYOUT)/marietta_dmx.spef \
	DMX_SDC=$(SHIFT_SDC) DMX_CHAIN_CLASSES=$(CHAIN_CLASSES) DMX_LIBRARIES=$(filter %/libraries.txt,$^) \
	DMX_REGISTER_CLOCKS=$(PATHS_DIR)/clocks_$*.tsv DMX_OUTPUT=$(PATHS_DIR) DMX_THREADS=$(THREADS) \
	    $(path_timer) scripts/path_record.tcl > $(PATHS_DIR)/shift_$*.log 2>&1 \
	    || $(call path_failed,shift $*,$(PATHS_DIR)/shift_$*.log)
	@grep '^path_record:' $(PATHS_DIR)/shift_$*.log

# ============================================================================
# Record
# ============================================================================

# The reading in PATH_READING is written by hand for each run and copied
# into the record as its last section.
path-record: $(foreach corner,$(PATH_CORNERS),$(PATHS_DIR)/paths_$(corner).tsv $(PATHS_DIR)/shift_$(corner).tsv)
	$(PYTHON) scripts/path_record.py --run $(RUN) --paths $(PATHS_DIR) \
	    --netlist $(PATHS_LAYOUT)/marietta_dmx.v --spef $(PATHS_LAYOUT)/marietta_dmx.spef \
	    --commit $$(git rev-parse --short HEAD) --target "make path-record RUN=$(RUN)$(if $(GRADE), GRADE=$(GRADE))" \
	    --reading $(PATH_READING) --output $(PATH_RECORD)

# ============================================================================
# Hold buffers by class
# ============================================================================

# The hold buffers of a database, by the class of the path each chain of
# them serves (scripts/hold_rules.tcl). Any buffer left without a class
# fails the target. HOLD_DB names the database, the final one by default.
HOLD_DB  ?= $(FINAL_DIR)/marietta_dmx.odb
HOLD_DIR ?= $(BUILD)/hold

.PHONY: hold-classes hold-classes-fault hold-compare

hold-classes:
	@test -r "$(HOLD_DB)" || { echo "hold-classes: cannot read $(HOLD_DB)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	DMX_DATABASE=$(HOLD_DB) DMX_SDC=$(FUNC_SDC) DMX_SHIFT_SDC=$(SHIFT_SDC) DMX_OUTPUT=$(HOLD_DIR) \
	DMX_THREADS=$(THREADS) $(LAYOUT) scripts/hold_classes.tcl > $(HOLD_DIR)/hold_classes.log 2>&1 \
	    || { grep '^hold_classes:' $(HOLD_DIR)/hold_classes.log || tail -20 $(HOLD_DIR)/hold_classes.log; exit 1; }
	@cat $(HOLD_DIR)/hold_classes.rpt
	@grep '^hold_classes:' $(HOLD_DIR)/hold_classes.log

# The count must fail on a copy of HOLD_DB in which one hold buffer drives
# nothing.
hold-classes-fault:
	@test -r "$(HOLD_DB)" || { echo "hold-classes-fault: cannot read $(HOLD_DB)"; exit 1; }
	@mkdir -p $(HOLD_DIR)/fault
	DMX_DATABASE=$(HOLD_DB) DMX_OUTPUT=$(HOLD_DIR)/fault/orphan.odb $(LAYOUT) tests/cases/hold/orphan.tcl \
	    > $(HOLD_DIR)/fault/orphan.log 2>&1 || { tail -5 $(HOLD_DIR)/fault/orphan.log; exit 1; }
	@grep '^hold_orphan:' $(HOLD_DIR)/fault/orphan.log
	@if $(MAKE) --no-print-directory hold-classes HOLD_DB=$(HOLD_DIR)/fault/orphan.odb HOLD_DIR=$(HOLD_DIR)/fault; then \
	    echo "hold-classes-fault: the count passed on a buffer that serves no endpoint"; exit 1; \
	else \
	    echo "hold-classes-fault: the count failed, as it must"; \
	fi

# ============================================================================
# Flow hold timing against one-corner timing
# ============================================================================

# The flow's view of HOLD_DB, with placement and global route estimates,
# against one-corner sessions at FF on a netlist, its SPEF and the
# effective constraints of a sign-off run (HOLD_SIGNOFF_DIR), endpoint by
# endpoint, and an estimate of the hold buffers that those sessions need.
HOLD_SIGNOFF_DIR ?= $(BUILD)/signoff/marietta_dmx
HOLD_NETLIST     ?= $(FINAL_DIR)/marietta_dmx.v
HOLD_SPEF        ?= $(HOLD_SIGNOFF_DIR)/parasitics/FF.spef

# The hold margins of the clock tree and route stages, for the count of
# ends under them
HOLD_TREE_MARGIN  ?= 16
HOLD_ROUTE_MARGIN ?= 14

$(HOLD_DIR)/liberty/libraries.txt: scripts/handoff_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_liberty.py --platform $(FLOW_HOME)/platforms/asap7 --corner FF \
	    --output $(@D) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

hold-compare: hold-classes $(HOLD_DIR)/liberty/libraries.txt
	@for input in $(HOLD_DB) $(HOLD_NETLIST) $(HOLD_SPEF) $(HOLD_SIGNOFF_DIR)/timing/func/FF/effective.sdc \
	              $(HOLD_SIGNOFF_DIR)/timing/shift/FF/effective.sdc; do \
	    test -r $$input || { echo "hold-compare: cannot read $$input"; exit 1; }; \
	done
	@status=0; for estimate in placement global_routing; do \
	    DMX_VIEW=flow DMX_DATABASE=$(HOLD_DB) DMX_SDC=$(FUNC_SDC) DMX_SHIFT_SDC=$(SHIFT_SDC) DMX_ESTIMATE=$$estimate \
	    DMX_REPAIR_TIMING=$(REPAIR_TIMING) DMX_THREADS=$(THREADS) DMX_TABLE=$(HOLD_DIR)/flow_$$estimate.tsv \
	        $(LAYOUT) scripts/hold_endpoints.tcl > $(HOLD_DIR)/flow_$$estimate.log 2>&1 || status=1; \
	    grep '^hold_endpoints:' $(HOLD_DIR)/flow_$$estimate.log; \
	done; \
	for mode in func shift; do \
	    DMX_VIEW=corner DMX_MODE=$$mode DMX_LIBRARIES=$(HOLD_DIR)/liberty/libraries.txt DMX_NETLIST=$(HOLD_NETLIST) \
	    DMX_SPEF=$(HOLD_SPEF) DMX_SDC=$(HOLD_SIGNOFF_DIR)/timing/$$mode/FF/effective.sdc DMX_SDC_UNIT=ns \
	    DMX_TABLE=$(HOLD_DIR)/corner_$$mode.tsv $(TIMER) scripts/hold_endpoints.tcl > $(HOLD_DIR)/corner_$$mode.log 2>&1 || status=1; \
	    grep '^hold_endpoints:' $(HOLD_DIR)/corner_$$mode.log; \
	    DMX_MODE=$$mode DMX_LIBRARIES=$(HOLD_DIR)/liberty/libraries.txt DMX_NETLIST=$(HOLD_NETLIST) DMX_SPEF=$(HOLD_SPEF) \
	    DMX_SDC=$(HOLD_SIGNOFF_DIR)/timing/$$mode/FF/effective.sdc DMX_SDC_UNIT=ns DMX_CHAINS=$(HOLD_DIR)/hold_chains.tsv \
	    DMX_TABLE=$(HOLD_DIR)/need_$$mode.tsv $(TIMER) scripts/hold_need.tcl > $(HOLD_DIR)/need_$$mode.log 2>&1 || status=1; \
	    grep '^hold_need:' $(HOLD_DIR)/need_$$mode.log; \
	done; exit $$status
	@for pair in placement:$(HOLD_TREE_MARGIN) global_routing:$(HOLD_ROUTE_MARGIN); do \
	    estimate=$${pair%:*}; \
	    $(PYTHON) scripts/hold_compare.py --flow $(HOLD_DIR)/flow_$$estimate.tsv \
	        --corner $(HOLD_DIR)/corner_func.tsv $(HOLD_DIR)/corner_shift.tsv --label $$estimate \
	        --margin $${pair#*:} --output $(HOLD_DIR)/compare_$$estimate.tsv --chains $(HOLD_DIR)/hold_chains.tsv \
	        --need $(HOLD_DIR)/need_func.tsv $(HOLD_DIR)/need_shift.tsv > $(HOLD_DIR)/compare_$$estimate.txt || exit 1; \
	    cat $(HOLD_DIR)/compare_$$estimate.txt; \
	done

# ============================================================================
# Flow timing against sign-off
# ============================================================================

# The final timing of the finish stage against the endpoint slacks of a
# sign-off run of each grade, group by group. The tables go to
# CORRELATION_DIR, and the target fails where a group differs by more than
# 1 ps or a sign-off endpoint is not timed.
CORRELATION_DIR     ?= $(BUILD)/correlation
CORRELATION_SIGNOFF ?= 1062:$(BUILD)/signoff/marietta_dmx.release 1250:$(BUILD)/signoff/marietta_dmx_1250.release

.PHONY: correlation correlation-views

correlation: finish
	@mkdir -p $(CORRELATION_DIR)
	@status=0; for run in $(CORRELATION_SIGNOFF); do \
	    grade=$${run%%:*}; folder=$${run#*:}; \
	    $(PYTHON) scripts/timing_correlation.py --signoff $$folder \
	        --view "final timing" $(FINAL_DIR)/timing/$${grade}_??.endpoints.tsv $(FINAL_DIR)/timing/shift_??.endpoints.tsv \
	        --title "Final timing against $$folder at the $$grade grade" \
	        --output $(CORRELATION_DIR)/after_$$grade.txt || status=1; \
	done; exit $$status

# The timing views of a layout as release 1.6 read it: the finish stage's
# router session with both modes at SS and FF as scenes (flow view), and
# one-corner sessions on the same SPEF as the path record read them (corner
# view), each against the sign-off run of its grade. CORR_LAYOUT names the
# layout's final folder and CORR_SIGNOFF the runs; the tables go to
# CORRELATION_DIR/before_GRADE.txt.
CORR_LAYOUT  ?= $(FINAL_DIR)
CORR_SIGNOFF ?= $(CORRELATION_SIGNOFF)
CORR_VIEWS   := $(CORRELATION_DIR)/views

correlation-views: $(LIBERTY_DIR)/SS/libraries.txt $(LIBERTY_DIR)/TT/libraries.txt $(LIBERTY_DIR)/FF/libraries.txt
	@mkdir -p $(CORR_VIEWS)
	@status=0; for run in $(CORR_SIGNOFF); do \
	    grade=$${run%%:*}; folder=$${run#*:}; \
	    sdc=$$(test $$grade = 1250 && echo $(FUNC_SDC_1250) || echo $(FUNC_SDC_1062)); \
	    DMX_VIEW=flow DMX_DATABASE=$(CORR_LAYOUT)/marietta_dmx.odb DMX_SPEF=$(CORR_LAYOUT)/marietta_dmx.spef \
	    DMX_SDC=$$sdc DMX_SHIFT_SDC=$(SHIFT_SDC) DMX_THREADS=$(THREADS) DMX_LABEL=finish \
	    DMX_TABLE=$(CORR_VIEWS)/finish_$$grade.tsv DMX_ENDPOINTS=$(CORR_VIEWS)/finish_$$grade.endpoints.tsv \
	        $(LAYOUT) flow/timing_groups.tcl > $(CORR_VIEWS)/finish_$$grade.log 2>&1 || status=1; \
	    for session in func:SS func:TT func:FF shift:SS shift:TT shift:FF; do \
	        mode=$${session%:*}; corner=$${session#*:}; \
	        test $$mode = shift && sessionsdc=$(SHIFT_SDC) || sessionsdc=$$sdc; \
	        DMX_VIEW=corner DMX_MODE=$$mode DMX_CORNER=$$corner DMX_LIBRARIES=$(LIBERTY_DIR)/$$corner/libraries.txt \
	        DMX_NETLIST=$(CORR_LAYOUT)/marietta_dmx.v DMX_SPEF=$(CORR_LAYOUT)/marietta_dmx.spef DMX_SDC=$$sessionsdc \
	        DMX_THREADS=$(THREADS) DMX_LABEL=corner DMX_TABLE=$(CORR_VIEWS)/corner_$${grade}_$${mode}_$$corner.tsv \
	        DMX_ENDPOINTS=$(CORR_VIEWS)/corner_$${grade}_$${mode}_$$corner.endpoints.tsv \
	            $(SESSION) flow/timing_groups.tcl > $(CORR_VIEWS)/corner_$${grade}_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	    $(PYTHON) scripts/timing_correlation.py --signoff $$folder \
	        --view "finish session" $(CORR_VIEWS)/finish_$$grade.endpoints.tsv \
	        --view "one-corner sessions" $(CORR_VIEWS)/corner_$${grade}_*.endpoints.tsv \
	        --title "Flow views of $(CORR_LAYOUT) against $$folder at the $$grade grade" \
	        --output $(CORRELATION_DIR)/before_$$grade.txt; \
	done; exit $$status
