# ============================================================================
# late.mk : clock trees to GDS, and the project's own checks
# ============================================================================

# Included by the Makefile, whose BUILD, THREADS, PYTHON, LAYOUT, FUNC_SDC,
# SHIFT_SDC, SYNTH_DIR, PLACE_DIR and stamp this file uses. Each stage reads
# the database of the one before and saves its own database and DEF.

CTS_DIR    := $(BUILD)/cts
ROUTE_DIR  := $(BUILD)/route
ECO_DIR    := $(BUILD)/eco
FINAL_DIR  := $(BUILD)/final
CHECKS_DIR := $(BUILD)/checks

TIMER       ?= sta -no_init -exit
VIEWER      ?= openroad -no_init -exit
EXTRACTOR   ?= openroad -no_init -exit
SESSION     ?= openroad -no_init -exit
LIBERTY_DIR := $(BUILD)/liberty
LATE_COMMON := flow/setup.tcl flow/scenes.tcl flow/clock_branches.tcl flow/port_hold.sdc $(FUNC_SDC) $(SHIFT_SDC) $(REPAIR_TIMING)

.PHONY: cts cts-check route eco layout finish gds picture checks \
        clock-report vt-share utilization scan-shift reset-synth reset-final clean-late \
        shift-data-pins shift-data-pins-fault

cts:     $(CTS_DIR)/marietta_dmx.odb
cts-check: $(CTS_DIR)/clock_check.rpt
route:   $(ROUTE_DIR)/marietta_dmx.odb
eco:     $(ECO_DIR)/marietta_dmx.odb
layout:  $(FINAL_DIR)/marietta_dmx.odb
finish:  $(FINAL_DIR)/timing/timing.rpt
gds:     $(FINAL_DIR)/marietta_dmx.gds
picture: $(BUILD)/picture/marietta_dmx.png

# ============================================================================
# Content stamps
# ============================================================================

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(PLACE_DIR)/inputs.sha256 $(LATE_COMMON) flow/cts.tcl flow/scan_leaves.tcl)

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/marietta_dmx.odb $(CTS_DIR)/clock_check.rpt FORCE
	$(call stamp,$(CTS_DIR)/inputs.sha256 $(LATE_COMMON) flow/route.tcl)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/marietta_dmx.odb $(LIBERTY_DIR)/SS/libraries.txt \
                          $(LIBERTY_DIR)/TT/libraries.txt $(LIBERTY_DIR)/FF/libraries.txt FORCE
	$(call stamp,$(ROUTE_DIR)/inputs.sha256 $(LATE_COMMON) flow/eco.tcl flow/extract.tcl flow/window_table.tcl flow/branch_table.tcl \
	    scripts/handoff_liberty.py)

$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(ECO_DIR)/inputs.sha256 $(LATE_COMMON) flow/finish.tcl)

$(FINAL_DIR)/spef_inputs.sha256: $(FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(FINAL_DIR)/inputs.sha256 flow/extract.tcl)

$(FINAL_DIR)/timing_inputs.sha256: $(FINAL_DIR)/marietta_dmx.spef $(LIBERTY_DIR)/SS/libraries.txt \
                                   $(LIBERTY_DIR)/TT/libraries.txt $(LIBERTY_DIR)/FF/libraries.txt FORCE
	$(call stamp,$(FINAL_DIR)/spef_inputs.sha256 $(FUNC_SDC_1062) $(FUNC_SDC_1250) $(SHIFT_SDC) \
	    flow/timing_groups.tcl scripts/handoff_liberty.py)

$(FINAL_DIR)/gds_inputs.sha256: $(FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(FINAL_DIR)/inputs.sha256 flow/gds.py)

$(BUILD)/picture/inputs.sha256: $(FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(FINAL_DIR)/inputs.sha256 flow/picture.tcl)

# ============================================================================
# Layout stages
# ============================================================================

# DMX_INPUT DMX_OUTPUT SCRIPT
define layout_stage
	DMX_INPUT=$(1) DMX_OUTPUT=$(2) DMX_REPORTS=$(2) DMX_SDC=$(FUNC_SDC) DMX_SHIFT_SDC=$(SHIFT_SDC) \
	DMX_REPAIR_TIMING=$(REPAIR_TIMING) DMX_THREADS=$(THREADS) DMX_EXTRACTOR="$(EXTRACTOR)" DMX_TIMER="$(TIMER)" \
	DMX_LIBRARIES=$(abspath $(LIBERTY_DIR)) $(LAYOUT) $(3) > $(2)/$(basename $(notdir $(3))).log 2>&1 \
	    || { tail -20 $(2)/$(basename $(notdir $(3))).log; exit 1; }
endef

$(CTS_DIR)/marietta_dmx.odb: $(CTS_DIR)/inputs.sha256
	$(call layout_stage,$(PLACE_DIR),$(CTS_DIR),flow/cts.tcl)
	@grep -E '^(cts:|worst slack)' $(CTS_DIR)/cts.log

# The trees are measured on estimated wires before routing. A crossing
# beyond 45 ps at SS or FF stops the build here, which leaves 5 ps of the
# 40 ps aim for routing to move the arrivals. Insertion delay is printed but
# not held here, because the estimated clock wires read about 20 ps later
# than the routed ones.
$(CTS_DIR)/clock_check.rpt: $(CTS_DIR)/marietta_dmx.odb
	@for corner in slow fast; do \
	    DMX_CORNER=$$corner DMX_NETLIST=$(CTS_DIR)/marietta_dmx.v DMX_SPEF=$(CTS_DIR)/marietta_dmx_func_$$corner.spef \
	    DMX_SDC=$(FUNC_SDC) $(TIMER) scripts/clock_report.tcl > $(CTS_DIR)/clock_$$corner.log 2>&1; \
	    sed -n '/^Clock trees/,/^hclk/p' $(CTS_DIR)/clock_$$corner.log; \
	done
	$(PYTHON) scripts/crossing_limit.py --limit 45 $(CTS_DIR)/clock_slow.log $(CTS_DIR)/clock_fast.log > $@.part \
	    || { cat $@.part; exit 1; }
	@cat $@.part; mv $@.part $@

$(ROUTE_DIR)/marietta_dmx.odb: $(ROUTE_DIR)/inputs.sha256
	$(call layout_stage,$(CTS_DIR),$(ROUTE_DIR),flow/route.tcl)
	@grep -E '^route:|Violations left|DRT-9910' $(ROUTE_DIR)/route.log || true

$(ECO_DIR)/marietta_dmx.odb: $(ECO_DIR)/inputs.sha256
	$(call layout_stage,$(ROUTE_DIR),$(ECO_DIR),flow/eco.tcl)
	@grep -E '^eco:' $(ECO_DIR)/eco.log

$(FINAL_DIR)/marietta_dmx.odb: $(FINAL_DIR)/inputs.sha256
	$(call layout_stage,$(ECO_DIR),$(FINAL_DIR),flow/finish.tcl)
	@grep -E '^finish:' $(FINAL_DIR)/finish.log

# ============================================================================
# Extraction and final timing
# ============================================================================

# The router's own extraction read 10% more net capacitance than sign-off's
# (up to 37% on a net) and took no via resistance from the database, so the
# final parasitics are extracted from the DEF as sign-off extracts them.
$(FINAL_DIR)/marietta_dmx.spef: $(FINAL_DIR)/spef_inputs.sha256
	DMX_DEF=$(FINAL_DIR)/marietta_dmx.def DMX_SPEF=$@.part $(EXTRACTOR) flow/extract.tcl \
	    > $(FINAL_DIR)/extract.log 2>&1 || { tail -20 $(FINAL_DIR)/extract.log; exit 1; }
	@mv -f $@.part $@

$(LIBERTY_DIR)/%/libraries.txt: scripts/handoff_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_liberty.py --platform $(FLOW_HOME)/platforms/asap7 --corner $* \
	    --output $(@D) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

# Each mode of each grade is timed at SS, TT and FF in a session of its
# own, as sign-off times it, and the stage fails on a negative slack in any
# group, or on less than the own aim of 4 ps of setup or hold at a
# converter input. TIMING_JOBS sessions run side by side.
TIMING_JOBS     ?= 5
TIMING_SESSIONS := $(foreach corner,SS TT FF,1250:func:$(corner):$(FUNC_SDC_1250):converter \
                   1062:func:$(corner):$(FUNC_SDC_1062):converter shift:shift:$(corner):$(SHIFT_SDC):none)
TIMING_AIM      := converter inputs:4.0

$(FINAL_DIR)/timing/timing.rpt: $(FINAL_DIR)/timing_inputs.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	@for session in $(TIMING_SESSIONS); do echo $$session | tr : ' '; done | \
	    xargs -P $(TIMING_JOBS) -L 1 sh -c 'DMX_VIEW=corner DMX_MODE=$$1 DMX_CORNER=$$2 DMX_SDC=$$3 \
	        DMX_LIBRARIES=$(LIBERTY_DIR)/$$2/libraries.txt DMX_NETLIST=$(FINAL_DIR)/marietta_dmx.v \
	        DMX_SPEF=$(FINAL_DIR)/marietta_dmx.spef DMX_THREADS=2 DMX_LABEL=final DMX_NEGATIVE=fail \
	        DMX_AIM="$$(test $$4 = converter && echo "$(TIMING_AIM)")" \
	        DMX_TABLE=$(@D)/$$0_$$2.tsv DMX_ENDPOINTS=$(@D)/$$0_$$2.endpoints.tsv DMX_ELECTRICAL=$(@D)/$$0_$$2.electrical.rpt \
	        $(SESSION) flow/timing_groups.tcl > $(@D)/$$0_$$2.log 2>&1; status=$$?; \
	        grep -E "^timing_groups: (negative|[0-9]+ rows|cannot|no )" $(@D)/$$0_$$2.log | sed "s/^/$$0 $$2 /"; \
	        exit $$status' || { echo "finish: a timing session failed or found a negative slack"; exit 1; }
	@for table in $(@D)/*_??.tsv; do \
	    awk -F'\t' -v name=$$(basename $$table .tsv) 'NR > 1 { key = $$2 " " $$4; \
	        if (!(key in worst) || $$6 + 0 < worst[key]) worst[key] = $$6 + 0 } \
	        END { for (key in worst) printf "%-11s %-12s %9.1f ps\n", name, key, worst[key] }' $$table; \
	done | sort > $@.part
	@cat $@.part; mv -f $@.part $@

# The final timing must fail on converter inputs made 20 ps later than their
# budget (negative setup slack at SS), 8 ps later (under the aim) and 20 ps
# earlier (negative hold slack at SS). The cases are sized for the 10.8 ps of
# setup and 13.3 ps of hold at SS of run n2, and a case that fails otherwise
# fails the target.
.PHONY: final-timing-fault
final-timing-fault: $(FINAL_DIR)/timing_inputs.sha256
	@mkdir -p $(FINAL_DIR)/timing_fault
	@for case in late_20ps:negative late_8ps:under early_20ps:negative; do \
	    late=$${case%%:*}; expected=$${case#*:}; log=$(FINAL_DIR)/timing_fault/$$late.log; \
	    if DMX_VIEW=corner DMX_MODE=func DMX_CORNER=SS DMX_LIBRARIES=$(LIBERTY_DIR)/SS/libraries.txt \
	        DMX_SDC="$(FUNC_SDC_1250) tests/cases/timing/converter_$$late.sdc" \
	        DMX_NETLIST=$(FINAL_DIR)/marietta_dmx.v DMX_SPEF=$(FINAL_DIR)/marietta_dmx.spef DMX_THREADS=$(THREADS) \
	        DMX_LABEL=fault DMX_NEGATIVE=fail DMX_AIM="$(TIMING_AIM)" DMX_TABLE=$(FINAL_DIR)/timing_fault/$$late.tsv \
	        $(SESSION) flow/timing_groups.tcl > $$log 2>&1; then \
	        echo "final-timing-fault: converter inputs $$late passed"; exit 1; \
	    fi; \
	    grep -q "^timing_groups: $$expected" $$log || { echo "final-timing-fault: $$late failed otherwise"; tail -3 $$log; exit 1; }; \
	    grep -m1 "^timing_groups: $$expected" $$log; \
	done; echo "final-timing-fault: every case failed, as it must"

# ============================================================================
# GDS and picture
# ============================================================================

# The macros have no layout of their own and stay empty cells.
$(FINAL_DIR)/marietta_dmx.gds: $(FINAL_DIR)/gds_inputs.sha256
	$(PYTHON) flow/gds.py --def $(FINAL_DIR)/marietta_dmx.def --output $@ --allow-empty 'fake.*' \
	    > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(FINAL_DIR)/gds.log

$(BUILD)/picture/marietta_dmx.png: $(BUILD)/picture/inputs.sha256
	QT_QPA_PLATFORM=offscreen DMX_DEF=$(FINAL_DIR)/marietta_dmx.def DMX_PICTURE=$@ \
	    $(VIEWER) flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture/picture.log; exit 1; }

# ============================================================================
# Own checks
# ============================================================================

checks: clock-report vt-share utilization scan-shift reset-synth reset-final gate-workload shift-data-pins

# The trees are judged with the constraints of each speed grade. The logs
# of the 1.0625 GHz grade keep their names of release 1.4, and those of the
# 1.25 GHz grade carry 1250.
CLOCK_REPORT_GRADES := clock:$(FUNC_SDC_1062) clock_1250:$(FUNC_SDC_1250)

clock-report: finish
	@mkdir -p $(CHECKS_DIR)
	@status=0; for grade in $(CLOCK_REPORT_GRADES); do \
	    stem=$${grade%%:*}; sdc=$${grade#*:}; \
	    echo "clock-report: trees against $$sdc"; \
	    for corner in slow fast; do \
	        DMX_CORNER=$$corner DMX_NETLIST=$(FINAL_DIR)/marietta_dmx.v DMX_SPEF=$(FINAL_DIR)/marietta_dmx.spef \
	        DMX_SDC=$$sdc $(TIMER) scripts/clock_report.tcl > $(CHECKS_DIR)/$${stem}_$$corner.log 2>&1 || status=1; \
	        grep -q '^Clock trees' $(CHECKS_DIR)/$${stem}_$$corner.log || tail -5 $(CHECKS_DIR)/$${stem}_$$corner.log; \
	        sed -n '/^Clock trees/,$$p' $(CHECKS_DIR)/$${stem}_$$corner.log; \
	    done; \
	    $(PYTHON) scripts/crossing_limit.py --limit 40 $(CHECKS_DIR)/$${stem}_slow.log $(CHECKS_DIR)/$${stem}_fast.log \
	        || status=1; \
	done; exit $$status

# The shift mode's false path from the converter inputs holds only while
# they reach nothing but scan flop data pins under scan_en. The fault case
# adds the core reset port, which reaches the synchronizer's reset pins.
SHIFT_DATA_PORTS := dac_strobe[0] dac_strobe[1] dac_level[0] dac_level[1] dac_level[2] dac_level[3] dac_level[4]

shift-data-pins: layout
	@mkdir -p $(CHECKS_DIR)
	@DMX_NETLIST=$(FINAL_DIR)/marietta_dmx.v DMX_PORTS="$(SHIFT_DATA_PORTS)" $(TIMER) scripts/shift_data_pins.tcl \
	    > $(CHECKS_DIR)/shift_data_pins.log 2>&1; status=$$?; grep '^shift_data_pins:' $(CHECKS_DIR)/shift_data_pins.log \
	    || tail -5 $(CHECKS_DIR)/shift_data_pins.log; exit $$status

shift-data-pins-fault: layout
	@mkdir -p $(CHECKS_DIR)
	@if DMX_NETLIST=$(FINAL_DIR)/marietta_dmx.v DMX_PORTS="$(SHIFT_DATA_PORTS) rst_core_n" $(TIMER) \
	        scripts/shift_data_pins.tcl > $(CHECKS_DIR)/shift_data_pins_fault.log 2>&1; then \
	    echo "shift-data-pins-fault: the check passed with rst_core_n among the ports"; exit 1; \
	else \
	    grep '^shift_data_pins: rst_core_n' $(CHECKS_DIR)/shift_data_pins_fault.log | head -1; \
	    echo "shift-data-pins-fault: the check failed, as it must"; \
	fi

vt-share: finish
	$(PYTHON) scripts/vt_share.py $(FINAL_DIR)/marietta_dmx.v

utilization: $(PLACE_DIR)/marietta_dmx.odb
	@mkdir -p $(CHECKS_DIR)
	@DMX_INPUT=$(PLACE_DIR) $(LAYOUT) scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	    status=$$?; grep -v '^\[\|^read \|^wrote \|generated-by' $(CHECKS_DIR)/utilization.log; exit $$status

scan-shift: finish
	tests/scan/run.sh $(FINAL_DIR)/marietta_dmx.v $(CHECKS_DIR)/scan

reset-synth: $(SYNTH_DIR)/marietta_dmx.v
	tests/reset/run.sh $(SYNTH_DIR)/marietta_dmx.v $(CHECKS_DIR)/reset_synth

reset-final: finish
	tests/reset/run.sh $(FINAL_DIR)/marietta_dmx.v $(CHECKS_DIR)/reset_final

clean-late:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(CHECKS_DIR) $(BUILD)/picture
