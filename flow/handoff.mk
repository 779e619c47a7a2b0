# ============================================================================
# handoff.mk    Hand-off views of the macro
# ============================================================================

HANDOFF       = build/handoff
HANDOFF_SPEF  = build/signoff/$(DESIGN)/parasitics
HANDOFF_SDC   = constraints/otdr_views.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF)/,otdr.gds otdr.lef otdr.v \
  otdr_ss.lib otdr_tt.lib otdr_ff.lib otdr_ss.spef otdr_tt.spef otdr_ff.spef \
  otdr_func.sdc otdr_shift.sdc otdr_crossings.sdc)

.PHONY: handoff
handoff: $(HANDOFF_FILES)

$(HANDOFF)/otdr.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/otdr.v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The parasitics are those of the last sign-off extraction, so that the views
# time the layout as sign-off did.
$(HANDOFF)/otdr_ss.spef: $(HANDOFF_SPEF)/SS.spef
$(HANDOFF)/otdr_tt.spef: $(HANDOFF_SPEF)/TT.spef
$(HANDOFF)/otdr_ff.spef: $(HANDOFF_SPEF)/FF.spef
$(HANDOFF)/otdr_ss.spef $(HANDOFF)/otdr_tt.spef $(HANDOFF)/otdr_ff.spef:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF)/%.spef:
	@echo "$@ is missing: the views need the parasitics of a sign-off run (make signoff)"
	@exit 1

$(HANDOFF)/.lef.stamp: FORCE $(BUILD)/6_final.odb flow/handoff.tcl flow/checks.tcl flow/config.mk tools/tools.mk
	$(stamp)

$(HANDOFF)/.lib.stamp: FORCE $(BUILD)/6_final.odb $(HANDOFF)/otdr_ss.spef $(HANDOFF)/otdr_tt.spef \
    $(HANDOFF)/otdr_ff.spef flow/handoff.tcl flow/checks.tcl flow/config.mk tools/tools.mk \
    $(HANDOFF_SDC) $(FLOW_SDC) $(CROSSINGS_SDC)
	$(stamp)

$(HANDOFF)/otdr.lef: $(HANDOFF)/.lef.stamp
	HANDOFF_VIEW=lef HANDOFF_DIR=$(HANDOFF) \
	$(LAYOUT_RUN) -log $(LOGS)/handoff_lef.log flow/handoff.tcl > /dev/null \
	  || (tail -20 $(LOGS)/handoff_lef.log; exit 1)

# One session for each corner, never several corners loaded together.
$(HANDOFF)/otdr_%.lib: $(HANDOFF)/.lib.stamp
	HANDOFF_VIEW=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_SDC) \
	$(LAYOUT_RUN) -log $(LOGS)/handoff_$*.log flow/handoff.tcl > /dev/null \
	  || (tail -20 $(LOGS)/handoff_$*.log; exit 1)

