# ============================================================================
# handoff.mk : views of the finished block for the chip top
# ============================================================================

# Included by the Makefile after late.mk, whose FINAL_DIR and stamp this
# file uses along with BUILD, THREADS, LAYOUT, FUNC_SDC and SHIFT_SDC.

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_CORNERS := ss tt ff

HANDOFF_VIEWS := $(HANDOFF_DIR)/marietta_dmx.gds \
                 $(HANDOFF_DIR)/marietta_dmx.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/marietta_dmx_$(corner).lib) \
                 $(HANDOFF_DIR)/marietta_dmx.v \
                 $(HANDOFF_DIR)/marietta_dmx.spef \
                 $(HANDOFF_DIR)/marietta_dmx.func.sdc \
                 $(HANDOFF_DIR)/marietta_dmx.shift.sdc

.PHONY: handoff clean-handoff

handoff: $(HANDOFF_VIEWS)

# ============================================================================
# Content stamp
# ============================================================================

$(HANDOFF_LOGS)/inputs.sha256: $(FINAL_DIR)/marietta_dmx.odb FORCE
	$(call stamp,$(FINAL_DIR)/inputs.sha256 $(FUNC_SDC) flow/handoff.tcl)

# ============================================================================
# Liberty and LEF
# ============================================================================

# One session for each corner. The typical session writes the LEF as well.
define handoff_views
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	DMX_CORNER=$(1) DMX_INPUT=$(FINAL_DIR) DMX_OUTPUT=$(HANDOFF_DIR) DMX_REPORTS=$(HANDOFF_LOGS) \
	DMX_SDC=$(FUNC_SDC) DMX_THREADS=$(THREADS) $(LAYOUT) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/handoff_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/handoff_$(1).log; rm -f $(HANDOFF_DIR)/marietta_dmx_$(1).lib; exit 1; }
	@grep -E '^(handoff:|worst slack)' $(HANDOFF_LOGS)/handoff_$(1).log
endef

$(HANDOFF_DIR)/marietta_dmx_ss.lib: $(HANDOFF_LOGS)/inputs.sha256
	$(call handoff_views,ss)

$(HANDOFF_DIR)/marietta_dmx_tt.lib $(HANDOFF_DIR)/marietta_dmx.lef &: $(HANDOFF_LOGS)/inputs.sha256
	$(call handoff_views,tt)

$(HANDOFF_DIR)/marietta_dmx_ff.lib: $(HANDOFF_LOGS)/inputs.sha256
	$(call handoff_views,ff)

# ============================================================================
# Copies of the final views
# ============================================================================

$(HANDOFF_DIR)/marietta_dmx.gds: $(FINAL_DIR)/marietta_dmx.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_DIR)/marietta_dmx.v $(HANDOFF_DIR)/marietta_dmx.spef: $(HANDOFF_DIR)/%: $(FINAL_DIR)/marietta_dmx.odb
	@mkdir -p $(@D)
	cp -f $(FINAL_DIR)/$* $@

# The top times the converter and payload ports on the divided clocks, so a
# functional SDC without their definitions is refused.
$(HANDOFF_DIR)/marietta_dmx.func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@for clock in clk_div2 clk_div4; do \
	    grep -q "create_generated_clock -name $$clock " $< \
	        || { echo "handoff: $< defines no $$clock"; exit 1; }; \
	done
	cp -f $< $@

$(HANDOFF_DIR)/marietta_dmx.shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp -f $< $@

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
