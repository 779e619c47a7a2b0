# ============================================================================
# handoff.mk    Hand-off views of the macro and their checks
# ============================================================================

# The views come from the recovered database, the one that is handed off,
# and from the parasitics of its own sign-off run, which make signoff copies
# next to it. The databases are read and hashed here, never
# made: a missing one stops the hand-off.
HANDOFF          = build/handoff
HANDOFF_DB       = $(VT_BUILD)/6_final
HANDOFF_SDC      = constraints/otdr_views.sdc
HANDOFF_CORNERS  = ss tt ff
HANDOFF_MODES    = func shift

# Each speed grade gets standalone constraints at its core period (ps),
# checked against its own sign-off run of the recovered database.
HANDOFF_GRADES       = 1200 1000
HANDOFF_PERIOD_1200  = 833
HANDOFF_PERIOD_1000  = 1000
HANDOFF_SIGNOFF_1200 = $(VT_BUILD)/signoff/otdr_1200_vt/timing
HANDOFF_SIGNOFF_1000 = $(VT_BUILD)/signoff/otdr_vt/timing

# The other views are those of the grade that the macro is built for.
HANDOFF_SPEF     = $(VT_BUILD)/signoff/otdr_1200_vt
HANDOFF_SIGNOFF  = $(HANDOFF_SIGNOFF_1200)
HANDOFF_FILES    = $(addprefix $(HANDOFF)/,otdr.gds otdr.lef otdr.v \
  $(foreach corner,$(HANDOFF_CORNERS),otdr_$(corner).lib otdr_$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),otdr_$(grade)_$(mode).sdc)))
HANDOFF_LOGS     = $(HANDOFF)/logs

.PHONY: footprint-changes handoff check-views check-views-lef check-views-footprint check-views-lib check-views-sdc check-views-bad

handoff: $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory -j4 -Otarget check-views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

HANDOFF_INPUTS = $(addprefix $(HANDOFF_DB).,odb def v gds) $(addprefix $(HANDOFF_SPEF)/,SS.spef TT.spef FF.spef)

$(HANDOFF)/.database.stamp: FORCE
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "$$file is missing: the views need make vt and make signoff first"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/.lef.stamp: FORCE $(HANDOFF)/.database.stamp flow/handoff.tcl flow/checks.tcl \
    flow/config.mk tools/tools.mk
	$(stamp)

$(HANDOFF)/.lib.stamp: FORCE $(HANDOFF)/.database.stamp flow/handoff.tcl flow/checks.tcl \
    flow/config.mk tools/tools.mk $(VIEW_TIMING_TCL) $(HANDOFF_SDC) $(FLOW_SDC) $(CROSSINGS_SDC) \
    constraints/otdr_views.sdc
	$(stamp)

$(HANDOFF)/.sdc.stamp: FORCE $(HANDOFF)/.database.stamp flow/handoff_sdc.tcl flow/checks.tcl \
    flow/config.mk flow/handoff.mk tools/tools.mk $(SDC) \
    $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SIGNOFF_$(grade))/$(mode)/SS/sta.tsv))
	$(stamp)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(HANDOFF)/otdr.gds: $(HANDOFF)/.database.stamp
	cp $(HANDOFF_DB).gds $@

$(HANDOFF)/otdr.v: $(HANDOFF)/.database.stamp
	cp $(HANDOFF_DB).v $@

# Sign-off extracts once, so the three corners' files are the same.
$(HANDOFF)/otdr_%.spef: $(HANDOFF)/.database.stamp
	cp $(HANDOFF_SPEF)/$$(echo $* | tr a-z A-Z).spef $@

# ----------------------------------------------------------------------------
# Layout tool sessions
# ----------------------------------------------------------------------------

HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB).odb $(LAYOUT_RUN)

$(HANDOFF)/otdr.lef: $(HANDOFF)/.lef.stamp
	HANDOFF_VIEW=lef $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/lef.log flow/handoff.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_LOGS)/lef.log; exit 1)

# One session for each corner, never several corners loaded together. Each
# also writes the corner's clock arrivals, which the Liberty check reads.
$(HANDOFF)/otdr_%.lib: $(HANDOFF)/.lib.stamp $(HANDOFF)/otdr_%.spef
	HANDOFF_VIEW=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_TIMING_TCL=$(VIEW_TIMING_TCL) \
	$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/lib_$*.log flow/handoff.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_LOGS)/lib_$*.log; exit 1)

# One file for each grade and mode, at the grade's core period
$(filter %.sdc,$(HANDOFF_FILES)): $(HANDOFF)/otdr_%.sdc: $(HANDOFF)/.sdc.stamp $(HANDOFF)/otdr_ss.spef
	grade=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	OTDR_CLK_PERIOD=$(HANDOFF_PERIOD_$(word 1,$(subst _, ,$*))) HANDOFF_GRADE=$$grade \
	HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF_$(word 1,$(subst _, ,$*))) \
	HANDOFF_MODE=$$mode HANDOFF_MODE_SDC=constraints/otdr_$$mode.sdc \
	$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# The checks read the views in HANDOFF_VIEWS, which the bad cases point
# elsewhere. Each prints PASS and FAIL lines, and its figures, into a report.
HANDOFF_VIEWS  ?= $(HANDOFF)
VIEWS_REPORTS   = $(HANDOFF_VIEWS)/checks
VIEWS_LIB_RUNS  = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)-$(mode)))
VIEWS_SDC_RUNS  = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(grade)-$(mode)))

# Every check runs, so that one miss does not hide the others' verdicts.
# The reports of an earlier run are removed first, so that a check that did
# not run leaves no report and fails the summary.
check-views:
	@mkdir -p $(VIEWS_REPORTS)
	@rm -f $(VIEWS_REPORTS)/*.txt
	@status=0; \
	$(MAKE) --no-print-directory -k check-views-lef check-views-footprint check-views-lib check-views-sdc || status=1; \
	cat $(VIEWS_REPORTS)/lef.txt $(VIEWS_REPORTS)/footprint.txt $(patsubst %,$(VIEWS_REPORTS)/lib_%.txt,$(VIEWS_LIB_RUNS)) \
	  $(patsubst %,$(VIEWS_REPORTS)/sdc_%.txt,$(VIEWS_SDC_RUNS)) | grep -v '^\[' > $(VIEWS_REPORTS)/views.txt || status=1; \
	echo "check-views: $$(grep -c '^PASS' $(VIEWS_REPORTS)/views.txt) passed," \
	  "$$(grep -c '^FAIL' $(VIEWS_REPORTS)/views.txt) failed; figures in $(VIEWS_REPORTS)/views.txt"; \
	exit $$status

check-views-lef:
	@mkdir -p $(VIEWS_REPORTS)
	VIEWS_LEF=$(HANDOFF_VIEWS)/otdr.lef VIEWS_DEF=$(HANDOFF_DB).def \
	  openroad -exit -no_splash scripts/check_views_lef.tcl 2>&1 | grep -v '^\[INFO' | tee $(VIEWS_REPORTS)/lef.txt

# The footprint (size, pins, pin layers and shapes) must stay that of
# release 1.0, so that the DSP top takes the macro unchanged. Release 2.0's
# added M9 straps are the listed changes, each with its cause.
FOOTPRINT_BASE    ?= tests/cases/footprint/release_1.0.txt
FOOTPRINT_CHANGES ?= tests/cases/footprint/release_2.0_changes.txt
FOOTPRINT_CAUSE    = release 2.0 adds a second M9 strap of each supply net over every SRAM \
  (Carpolite-OTDR Specification, section 11.5); the signal pins are unchanged

check-views-footprint:
	@mkdir -p $(VIEWS_REPORTS)
	tclsh scripts/check_views_footprint.tcl check $(HANDOFF_VIEWS)/otdr.lef $(FOOTPRINT_BASE) \
	  $(FOOTPRINT_CHANGES) | tee $(VIEWS_REPORTS)/footprint.txt

# The listed changes are written from a hand-off abstract, once, and then
# committed.
footprint-changes:
	tclsh scripts/check_views_footprint.tcl changes $(HANDOFF)/otdr.lef $(FOOTPRINT_BASE) \
	  "$(FOOTPRINT_CAUSE)" > $(FOOTPRINT_CHANGES)

check-views-lib: $(addprefix check-views-lib-,$(VIEWS_LIB_RUNS))

check-views-lib-%:
	@mkdir -p $(VIEWS_REPORTS)
	corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	VIEWS_LIB=$(HANDOFF_VIEWS)/otdr_$$corner.lib VIEWS_CORNER=$$(echo $$corner | tr a-z A-Z) \
	  VIEWS_MODE=$$mode VIEWS_ARRIVAL=$(HANDOFF_VIEWS)/reports/clock_arrival_$$corner.txt \
	  VIEWS_NETLIST=$(HANDOFF_VIEWS)/otdr.v VIEWS_DEF=$(HANDOFF_DB).def \
	  SIGNOFF_TIMING=$(HANDOFF_SIGNOFF) VIEWS_WORK=$(VIEWS_REPORTS)/lib_$* \
	  sta -no_splash -exit scripts/check_views_lib.tcl 2>&1 | grep -v 'STA-1212' | tee $(VIEWS_REPORTS)/lib_$*.txt

check-views-sdc: $(addprefix check-views-sdc-,$(VIEWS_SDC_RUNS))

# Each grade's files against that grade's sign-off run
check-views-sdc-%:
	@mkdir -p $(VIEWS_REPORTS)
	grade=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	VIEWS_GRADE=$$grade VIEWS_MODE=$$mode VIEWS_SDC=$(HANDOFF_VIEWS)/otdr_$${grade}_$$mode.sdc \
	  VIEWS_NETLIST=$(HANDOFF_VIEWS)/otdr.v VIEWS_SPEF=$(HANDOFF_VIEWS)/otdr_ss.spef \
	  SIGNOFF_TIMING=$(HANDOFF_SIGNOFF_$(word 1,$(subst -, ,$*))) VIEWS_WORK=$(VIEWS_REPORTS)/sdc_$* \
	  openroad -exit -no_splash -threads 1 scripts/check_views_sdc.tcl 2>&1 \
	  | grep -v '^\[INFO\|STA-1212\|ORD-2011' | tee $(VIEWS_REPORTS)/sdc_$*.txt

# Each bad case damages one view of a copy of the hand-off and must make its
# check fail.
check-views-bad:
	tclsh scripts/check_views_bad.tcl tests/cases/views_bad $(HANDOFF) build/handoff-dev/bad
