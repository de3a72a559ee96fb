# ============================================================================
# plan.mk : candidate floorplans at placement and global route
# ============================================================================

# Included by the Makefile after flow/late.mk, whose PLACE_DIR, CTS_DIR,
# LAYOUT, VIEWER and grade constraints these targets use. They time and
# route a layout as it stands and change nothing in it.

JUDGE_DIR      ?= $(BUILD)/judge
IR_STAGE_DIR   ?= $(CTS_DIR)
IR_POWER_TABLE ?= $(BUILD)/signoff/marietta_dmx_1250/power/instances.tsv

.PHONY: judge-place judge-route ir-estimate

# Setup slack by interface and clock at SS, at each grade
define group_slack
	@for grade in 1250:$(FUNC_SDC_1250) 1062:$(FUNC_SDC_1062); do \
	    DMX_INPUT=$(1) DMX_SDC=$${grade#*:} DMX_CLOCKS_BUILT=$(2) DMX_THREADS=$(THREADS) \
	        $(LAYOUT) scripts/group_slack.tcl > $(1)/slack_$${grade%%:*}.log 2>&1 \
	        || { tail -5 $(1)/slack_$${grade%%:*}.log; exit 1; }; \
	    sed -n '/^group/,$$p' $(1)/slack_$${grade%%:*}.log | grep -v '^\[' > $(1)/slack_$${grade%%:*}.rpt; \
	    echo "setup at SS, grade $${grade%%:*}"; cat $(1)/slack_$${grade%%:*}.rpt; \
	done
endef

# Placement parasitics and ideal clocks
judge-place:
	@test -r $(PLACE_DIR)/marietta_dmx.odb || { echo "judge-place: no placement in $(PLACE_DIR)"; exit 1; }
	@mkdir -p $(JUDGE_DIR)/place
	DMX_INPUT=$(PLACE_DIR) DMX_OUTPUT=$(JUDGE_DIR)/place DMX_STAGE=place DMX_SDC=$(FUNC_SDC) DMX_THREADS=$(THREADS) \
	    $(LAYOUT) scripts/floorplan_judge.tcl > $(JUDGE_DIR)/place/judge.log 2>&1 \
	    || { tail -5 $(JUDGE_DIR)/place/judge.log; exit 1; }
	$(call group_slack,$(JUDGE_DIR)/place,0)

# Global route after the clock trees, its congestion by layer and map, and
# the built trees' timing
judge-route:
	@test -r $(CTS_DIR)/marietta_dmx.odb || { echo "judge-route: no clock trees in $(CTS_DIR)"; exit 1; }
	@mkdir -p $(JUDGE_DIR)/route
	DMX_INPUT=$(CTS_DIR) DMX_OUTPUT=$(JUDGE_DIR)/route DMX_STAGE=route DMX_SDC=$(FUNC_SDC) DMX_THREADS=$(THREADS) \
	    $(LAYOUT) scripts/floorplan_judge.tcl > $(JUDGE_DIR)/route/judge.log 2>&1 \
	    || { tail -5 $(JUDGE_DIR)/route/judge.log; exit 1; }
	@grep -A12 'Final congestion report' $(JUDGE_DIR)/route/judge.log > $(JUDGE_DIR)/route/congestion_layers.rpt \
	    || { echo "judge-route: the router printed no congestion report"; exit 1; }
	@grep -E 'GRT-9011|GRT-9038' $(JUDGE_DIR)/route/judge.log >> $(JUDGE_DIR)/route/congestion_layers.rpt || true
	@cat $(JUDGE_DIR)/route/congestion_layers.rpt
	QT_QPA_PLATFORM=offscreen DMX_DEF=$(CTS_DIR)/marietta_dmx.def DMX_PICTURE=$(JUDGE_DIR)/route/congestion.png DMX_WIDTH=320 \
	    $(VIEWER) scripts/congestion_picture.tcl > $(JUDGE_DIR)/route/picture.log 2>&1 \
	    || { tail -5 $(JUDGE_DIR)/route/picture.log; exit 1; }
	$(call group_slack,$(JUDGE_DIR)/route,1)

# Static drop of a placed or routed stage, with the cell powers of a
# sign-off run of the same netlist
ir-estimate:
	@test -r $(IR_STAGE_DIR)/marietta_dmx.odb || { echo "ir-estimate: no database in $(IR_STAGE_DIR)"; exit 1; }
	@test -r $(IR_POWER_TABLE) || { echo "ir-estimate: no power table $(IR_POWER_TABLE)"; exit 1; }
	@mkdir -p $(JUDGE_DIR)/ir
	DMX_INPUT=$(IR_STAGE_DIR) DMX_OUTPUT=$(JUDGE_DIR)/ir DMX_POWER_TABLE=$(IR_POWER_TABLE) DMX_THREADS=$(THREADS) \
	    $(LAYOUT) scripts/ir_estimate.tcl > $(JUDGE_DIR)/ir/ir.log 2>&1 || { tail -5 $(JUDGE_DIR)/ir/ir.log; exit 1; }
	@grep -E '^ir:|Worstcase IR drop' $(JUDGE_DIR)/ir/ir.log
