# ============================================================================
# grade.mk    Trial of the 1.2 GHz speed grade
# ============================================================================

# The trial runs the release 1.2 RTL through the 1.0 GHz flow scripts with
# its own constraints, netlist and build folder. Settings not named here are
# those of flow/config.mk.
GRADE_BUILD   = build/$(DESIGN)_1200_trial
GRADE_SRC     = $(GRADE_BUILD)/src
GRADE_LOGS    = $(GRADE_BUILD)/logs
GRADE_REPORTS = $(GRADE_BUILD)/reports
GRADE_SDC     = grade/otdr_1200_func.sdc
GRADE_SDC_ALL = $(GRADE_SDC) $(SDC)
GRADE_FLOW    = FLOW_BUILD=$(GRADE_BUILD) FLOW_REPORTS=$(GRADE_REPORTS) FLOW_NETLIST=$(GRADE_BUILD)/1_synth.v \
  FLOW_SDC=$(GRADE_SDC)

# The 1.0 GHz floorplan, whose outline and macro and pin placement the trial
# keeps, and the 1.0 GHz clock-tree database, which the power comparison
# reads. Both are hashed into the stamps but are never prerequisites, so
# that no trial target can rebuild the release databases.
GRADE_BASE_DEF = $(BUILD)/2_floorplan.def
GRADE_BASE_CTS = $(BUILD)/4_cts.odb

# $(call grade_stamp,BASE_FILES)
define grade_stamp
	@mkdir -p $(@D) $(GRADE_LOGS) $(GRADE_REPORTS)
	@for file in $(1); do test -f $$file || { echo "missing $$file: build the release database first"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-trial grade-power grade-picture \
  grade-sdc-check

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The patch also changes the testbench, model and tests, so it is applied to
# a copy of all four and only the RTL is kept. The list holds each file's
# hash, so that a change to the patch outside the RTL leaves synthesis be.
GRADE_PATCH_SOURCES = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/unit/* tests/model/*))

$(GRADE_SRC)/.stamp: FORCE $(ECO_PATCH) $(GRADE_PATCH_SOURCES) grade/grade.mk
	$(call grade_stamp,)

$(GRADE_SRC)/rtl.list: $(GRADE_SRC)/.stamp
	rm -rf $(GRADE_SRC)/patch $(GRADE_SRC)/rtl
	mkdir -p $(GRADE_SRC)/patch $(GRADE_LOGS)
	cp -r rtl tb model tests $(GRADE_SRC)/patch/
	cd $(GRADE_SRC)/patch && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	mv $(GRADE_SRC)/patch/rtl $(GRADE_SRC)/rtl
	rm -rf $(GRADE_SRC)/patch
	sha256sum $(GRADE_SRC)/rtl/*.sv > $@

grade-src: $(GRADE_SRC)/rtl.list

# ----------------------------------------------------------------------------
# Synthesis at 833 ps
# ----------------------------------------------------------------------------

# The synthesis script and its settings are those of 1.0 GHz. Only the
# constraints differ, and the script takes its period from them. They read
# the release constraints from elsewhere in the repository.
$(GRADE_BUILD)/.synth.stamp: FORCE $(GRADE_SRC)/rtl.list $(GRADE_SDC_ALL) \
    tools/synth.tcl tools/tools.mk flow/config.mk grade/grade.mk
	$(call grade_stamp,)

$(GRADE_BUILD)/1_synth.v: $(GRADE_BUILD)/.synth.stamp
	@mkdir -p $(GRADE_LOGS) $(GRADE_REPORTS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$$(awk '{print $$2}' $(GRADE_SRC)/rtl.list)" SYNTH_SDC=$(GRADE_SDC) \
	SYNTH_OUT=$(GRADE_BUILD) SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_RUN_REPO) > $(GRADE_LOGS)/1_synth.log 2>&1 || (tail -20 $(GRADE_LOGS)/1_synth.log; exit 1)

grade-synth: $(GRADE_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan of 1.0 GHz
# ----------------------------------------------------------------------------

# The floorplan sizes the core from the cell area and FP_UTILIZATION. The
# trial netlist is larger, so the utilization is computed to give exactly the
# 1.0 GHz core, and with it the same die, macro and pin placement.
GRADE_UTILIZATION = $(GRADE_BUILD)/utilization.txt

$(GRADE_BUILD)/.utilization.stamp: FORCE $(GRADE_BUILD)/1_synth.v grade/core_utilization.tcl \
    flow/setup.tcl flow/scan.tcl flow/config.mk grade/grade.mk tools/tools.mk
	$(call grade_stamp,$(GRADE_BASE_DEF))

$(GRADE_UTILIZATION): $(GRADE_BUILD)/.utilization.stamp
	$(GRADE_FLOW) GRADE_BASE_DEF=$(GRADE_BASE_DEF) GRADE_UTILIZATION=$@ \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/2_utilization.log grade/core_utilization.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/2_utilization.log; exit 1)

$(GRADE_BUILD)/.floorplan.stamp: FORCE $(GRADE_BUILD)/1_synth.v $(GRADE_UTILIZATION) flow/setup.tcl \
    flow/checks.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/config.mk tools/tools.mk \
    grade/grade.mk grade/base_pins.tcl grade/compare_floorplan.py $(GRADE_SDC_ALL)
	$(call grade_stamp,$(GRADE_BASE_DEF))

# The pins are then put back where the 1.0 GHz floorplan has them, and the
# floorplan is accepted only with its outline, macros and pins.
$(GRADE_BUILD)/2_floorplan.odb: $(GRADE_BUILD)/.floorplan.stamp
	$(GRADE_FLOW) FP_UTILIZATION=$$(cat $(GRADE_UTILIZATION)) \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/2_floorplan.log; exit 1)
	$(GRADE_FLOW) GRADE_BASE_DEF=$(GRADE_BASE_DEF) \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/2_base_pins.log grade/base_pins.tcl > /dev/null \
	  || (rm $@; tail -20 $(GRADE_LOGS)/2_base_pins.log; exit 1)
	python3 grade/compare_floorplan.py $(GRADE_BASE_DEF) $(GRADE_BUILD)/2_floorplan.def \
	  | tee $(GRADE_REPORTS)/2_floorplan_compare.txt || (rm $@; exit 1)

grade-floorplan: $(GRADE_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement with scan and the clock tree
# ----------------------------------------------------------------------------

$(GRADE_BUILD)/.place.stamp: FORCE $(GRADE_BUILD)/2_floorplan.odb flow/setup.tcl flow/checks.tcl flow/scan.tcl \
    flow/place.tcl flow/config.mk tools/tools.mk grade/grade.mk $(GRADE_SDC_ALL)
	$(call grade_stamp,)

$(GRADE_BUILD)/3_place.odb: $(GRADE_BUILD)/.place.stamp
	$(GRADE_FLOW) $(LAYOUT_RUN) -log $(GRADE_LOGS)/3_place.log flow/place.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/3_place.log; exit 1)

grade-place: $(GRADE_BUILD)/3_place.odb

$(GRADE_BUILD)/.cts.stamp: FORCE $(GRADE_BUILD)/3_place.odb flow/setup.tcl flow/checks.tcl \
    flow/cts.tcl flow/spares.tcl flow/config.mk tools/tools.mk grade/grade.mk $(GRADE_SDC_ALL)
	$(call grade_stamp,)

$(GRADE_BUILD)/4_cts.odb: $(GRADE_BUILD)/.cts.stamp
	$(GRADE_FLOW) $(LAYOUT_RUN) -log $(GRADE_LOGS)/4_cts.log flow/cts.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/4_cts.log; exit 1)

grade-cts: $(GRADE_BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Reports of the trial
# ----------------------------------------------------------------------------

# $(call grade_units,DATABASE,TREE,STAGE)
define grade_units
	$(GRADE_FLOW) GRADE_DB=$(1) GRADE_TREE=$(2) GRADE_STAGE=$(3) \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/$(3)_units.log grade/unit_slack.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/$(3)_units.log; exit 1)
endef

$(GRADE_BUILD)/.units.stamp: FORCE $(GRADE_BUILD)/3_place.odb $(GRADE_BUILD)/4_cts.odb grade/unit_slack.tcl \
    flow/setup.tcl flow/checks.tcl grade/grade.mk $(GRADE_SDC_ALL)
	$(call grade_stamp,)

$(GRADE_REPORTS)/4_cts_units.txt: $(GRADE_BUILD)/.units.stamp
	$(call grade_units,$(GRADE_BUILD)/3_place.odb,0,3_place)
	$(call grade_units,$(GRADE_BUILD)/4_cts.odb,1,4_cts)

grade-units: $(GRADE_REPORTS)/4_cts_units.txt

# The stated activity is 0.1 transitions a cycle on every data net and input,
# the timer's default, since the workload's activity is taken on the final
# netlist only. The 1.0 GHz clock-tree database runs through the same script
# beside it, so that the two compare on one method.
GRADE_ACTIVITY = 0.1

$(GRADE_BUILD)/.power.stamp: FORCE $(GRADE_BUILD)/4_cts.odb grade/power_drop.tcl scripts/tt_views.tcl \
    flow/checks.tcl grade/grade.mk $(GRADE_SDC_ALL)
	$(call grade_stamp,$(GRADE_BASE_CTS))

$(GRADE_REPORTS)/power.txt: $(GRADE_BUILD)/.power.stamp
	@mkdir -p $(GRADE_BUILD)/base_1000/reports
	FLOW_BUILD=$(GRADE_BUILD) FLOW_REPORTS=$(GRADE_BUILD)/base_1000/reports FLOW_SDC=$(FLOW_SDC) \
	GRADE_DB=$(GRADE_BASE_CTS) GRADE_ACTIVITY=$(GRADE_ACTIVITY) GRADE_SRAM_MW=3.0 GRADE_RANGE_MW=4.0 \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/power_base_1000.log grade/power_drop.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/power_base_1000.log; exit 1)
	$(GRADE_FLOW) GRADE_DB=$(GRADE_BUILD)/4_cts.odb GRADE_ACTIVITY=$(GRADE_ACTIVITY) GRADE_SRAM_MW=3.6 \
	GRADE_RANGE_MW=4.8 \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/power_trial_833.log grade/power_drop.tcl > /dev/null \
	  || (tail -20 $(GRADE_LOGS)/power_trial_833.log; exit 1)
	grep -h -E "^(power|drop):" $(GRADE_LOGS)/power_base_1000.log | sed 's/^/1000 ps /' > $@
	grep -h -E "^(power|drop):" $(GRADE_LOGS)/power_trial_833.log | sed 's/^/833 ps  /' >> $@

grade-power: $(GRADE_REPORTS)/power.txt

# The constraints as the layout tool reads them on the trial's own databases
$(GRADE_REPORTS)/sdc_check.txt: $(GRADE_BUILD)/2_floorplan.odb $(GRADE_BUILD)/4_cts.odb grade/sdc_check.tcl \
    $(GRADE_SDC_ALL)
	$(GRADE_FLOW) SDC_CHECK_DB=$(GRADE_BUILD)/2_floorplan.odb SDC_CHECK_FILE=$(GRADE_SDC) SDC_CHECK_TREE=0 \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/sdc_check_floorplan.log grade/sdc_check.tcl > /dev/null
	$(GRADE_FLOW) SDC_CHECK_DB=$(GRADE_BUILD)/4_cts.odb SDC_CHECK_FILE=$(GRADE_SDC) SDC_CHECK_TREE=1 \
	$(LAYOUT_RUN) -log $(GRADE_LOGS)/sdc_check_cts.log grade/sdc_check.tcl > /dev/null
	grep -h -E "^sdc check|^  |^clk |^ring_clk " $(GRADE_LOGS)/sdc_check_floorplan.log $(GRADE_LOGS)/sdc_check_cts.log > $@

grade-sdc-check: $(GRADE_REPORTS)/sdc_check.txt

grade-picture: $(GRADE_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE_BUILD)/3_place.def IMAGE_FILE=$(GRADE_REPORTS)/place.png \
	  IMAGE_SUPPLY=false openroad -exit -no_splash scripts/layout_image.tcl > $(GRADE_LOGS)/picture.log 2>&1

grade-trial: grade-cts grade-units grade-power grade-sdc-check grade-picture
