# ============================================================================
# Makefile    Build, layout and checks of the otdr block
# ============================================================================

include tools/tools.mk
include flow/config.mk
include scripts/checks.mk

.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow

export FLOW_BUILD   = build/$(DESIGN)
export FLOW_REPORTS = build/$(DESIGN)/reports
export FLOW_NETLIST = build/$(DESIGN)/1_synth.v

BUILD   = build/$(DESIGN)
REPORTS = $(BUILD)/reports
LOGS    = $(BUILD)/logs
RTL     = $(sort $(wildcard rtl/*.sv))
SDC     = $(FLOW_SDC) $(SHIFT_SDC) $(CROSSINGS_SDC)

SHELL = /bin/bash -o pipefail

.PHONY: all synth floorplan place cts grt route eco early check-floorplan equiv gds picture signoff unit bench bench-1200 coverage mutants \
  ci clean FORCE

all: gds

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages follow content, not dates.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/.synth.stamp: FORCE $(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/config.mk
	$(stamp)

$(BUILD)/.floorplan.stamp: FORCE $(BUILD)/1_synth.v flow/setup.tcl flow/checks.tcl flow/scan.tcl \
    flow/floorplan.tcl flow/pdn.tcl flow/config.mk tools/tools.mk $(SDC)
	$(stamp)

$(BUILD)/.place.stamp: FORCE $(BUILD)/2_floorplan.odb flow/setup.tcl flow/checks.tcl flow/scan.tcl \
    flow/place.tcl flow/config.mk tools/tools.mk $(SDC)
	$(stamp)

$(BUILD)/.cts.stamp: FORCE $(BUILD)/3_place.odb flow/setup.tcl flow/checks.tcl \
    flow/cts.tcl flow/spares.tcl flow/config.mk tools/tools.mk $(SDC)
	$(stamp)

$(BUILD)/.grt.stamp: FORCE $(BUILD)/4_cts.odb flow/setup.tcl flow/checks.tcl \
    flow/route.tcl flow/config.mk tools/tools.mk $(SDC)
	$(stamp)

$(BUILD)/.route.stamp: FORCE $(BUILD)/5_grt.odb flow/setup.tcl flow/checks.tcl \
    flow/detail.tcl flow/config.mk tools/tools.mk $(SDC)
	$(stamp)

$(BUILD)/.eco.stamp: FORCE $(BUILD)/6_route.odb flow/setup.tcl flow/checks.tcl \
    flow/eco.tcl flow/config.mk tools/tools.mk $(SDC)
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_final.odb

$(BUILD)/1_synth.v: $(BUILD)/.synth.stamp
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/.floorplan.stamp
	$(LAYOUT_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null \
	  || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/.place.stamp
	$(LAYOUT_RUN) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null \
	  || (tail -20 $(LOGS)/3_place.log; exit 1)

$(BUILD)/4_cts.odb: $(BUILD)/.cts.stamp
	$(LAYOUT_RUN) -log $(LOGS)/4_cts.log flow/cts.tcl > /dev/null \
	  || (tail -20 $(LOGS)/4_cts.log; exit 1)

$(BUILD)/5_grt.odb: $(BUILD)/.grt.stamp
	$(LAYOUT_RUN) -log $(LOGS)/5_grt.log flow/route.tcl > /dev/null \
	  || (tail -20 $(LOGS)/5_grt.log; exit 1)

$(BUILD)/6_route.odb: $(BUILD)/.route.stamp
	$(LAYOUT_RUN) -log $(LOGS)/6_route.log flow/detail.tcl > /dev/null \
	  || (tail -20 $(LOGS)/6_route.log; exit 1)

# The ECO stage repairs what the routed database still misses, adds the fill
# and writes the final database, or writes it through if nothing misses.
$(BUILD)/6_final.odb: $(BUILD)/.eco.stamp
	$(LAYOUT_RUN) -log $(LOGS)/6_eco.log flow/eco.tcl > /dev/null \
	  || (tail -20 $(LOGS)/6_eco.log; exit 1)

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

# The recovery is an ECO on the closed database, timed with the parasitics of
# that database's own sign-off run.
VT_BUILD = build/$(DESIGN)_vt
VT_SPEF  = $(BUILD)/parasitics

.PHONY: vt
vt: $(VT_BUILD)/6_final.gds

$(VT_BUILD)/.vt.stamp: FORCE $(BUILD)/6_final.odb $(VT_SPEF)/SS.spef $(VT_SPEF)/FF.spef $(VT_SPEF)/TT.spef \
    flow/vt_recovery.tcl flow/checks.tcl flow/config.mk tools/tools.mk $(VIEW_TIMING_TCL) $(SDC)
	$(stamp)
	@mkdir -p $(VT_BUILD)/logs

$(VT_BUILD)/6_final.odb: $(VT_BUILD)/.vt.stamp
	VT_START=$(BUILD)/6_final.odb VT_SPEF_DIR=$(VT_SPEF) VT_BUILD=$(VT_BUILD) VT_TIMING_TCL=$(VIEW_TIMING_TCL) \
	$(LAYOUT_RUN) -log $(VT_BUILD)/logs/vt_recovery.log flow/vt_recovery.tcl > /dev/null \
	  || (tail -20 $(VT_BUILD)/logs/vt_recovery.log; exit 1)

$(VT_BUILD)/6_final.gds: $(VT_BUILD)/6_final.odb scripts/write_gds.py
	klayout -b -r scripts/write_gds.py -rd def_file=$(VT_BUILD)/6_final.def -rd gds=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(VT_BUILD)/logs/gds.log 2>&1 || (tail -20 $(VT_BUILD)/logs/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Release 1.2, the metal change on both bases
# ----------------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------------
# The 1.2 GHz speed grade, measured on the release 1.2 RTL
# ----------------------------------------------------------------------------

include grade/grade.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The early check judges the base's placement, which the 1.1 flow makes.
early: $(BUILD)/3_place.odb
	signoff run signoff/otdr_base.toml --early $(BUILD)/3_place.def --out build/signoff-early

check-floorplan: $(BUILD)/3_place.odb
	CHECK_PART=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt
	CHECK_PART=placement CHECK_DEF=$(BUILD)/3_place.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee -a $(REPORTS)/check_floorplan.txt

equiv: $(BUILD)/3_place.odb
	$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/1_synth.v $(BUILD)/3_place.v

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/write_gds.py
	klayout -b -r scripts/write_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

# PICTURE_BUILD names the database drawn, the closed base by default
PICTURE_BUILD ?= $(BUILD)

picture:
	@mkdir -p $(PICTURE_BUILD)/reports $(PICTURE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PICTURE_BUILD)/6_final.def IMAGE_FILE=$(PICTURE_BUILD)/reports/layout.png \
	  IMAGE_SUPPLY=false openroad -exit -no_splash scripts/layout_image.tcl > $(PICTURE_BUILD)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PICTURE_BUILD)/6_final.def IMAGE_FILE=$(PICTURE_BUILD)/reports/congestion.png \
	  IMAGE_SUPPLY=false IMAGE_CONGESTION=1 openroad -exit -no_splash scripts/layout_image.tcl \
	  > $(PICTURE_BUILD)/logs/congestion.log 2>&1
	python3 scripts/spare_map.py $(PICTURE_BUILD)/6_final.def $(PICTURE_BUILD)/reports/spares.svg $(SPARE_PREFIX) $(SPARE_REACH)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# make signoff runs every step below in turn, goes on past a failed step, and
# fails at the end if any step failed. Each step's line in the log says
# whether it passed. SIGNOFF_FLAGS passes options to both sign-off runs (for
# example --record or --release). The core count is pinned, so that a run
# repeats exactly.
#
# The release 1.1 bases come first: the closed database, its parasitics from
# the sign-off extraction, and the Vt recovery, which times with them. The
# metal change then goes on both bases, and each changed database is signed
# off and checked.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_STEPS  = layout base-parasitics vt eco signoff-closed checks check-floorplan signoff-vt checks-vt

.PHONY: signoff-layout base-parasitics signoff-closed signoff-vt

signoff:
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: step $$step started $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$( [ $$step = layout ] && echo signoff-layout || echo $$step ); then \
	    echo "make signoff: step $$step passed $$(date -u +%H:%M:%S)"; \
	  else \
	    echo "make signoff: step $$step FAILED $$(date -u +%H:%M:%S)"; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-layout: $(BUILD)/6_final.gds

# The Vt recovery times the closed base with the parasitics of sign-off's own
# extraction. Only that extraction is run on the base, which release 1.1
# signed off whole.
base-parasitics: $(BUILD)/6_final.gds
	status=0; signoff run signoff/otdr_base.toml --only parasitics -j $(SIGNOFF_CORES) \
	  --out build/signoff/otdr_base || status=1; \
	mkdir -p $(VT_SPEF); \
	cp build/signoff/otdr_base/parasitics/{SS,TT,FF}.spef $(VT_SPEF)/ || status=1; \
	exit $$status

# The SRAM clock-lead check reads the parasitics that a sign-off run
# extracted, and the drop at the specified SRAM power its workload power. The next run of the same configuration empties its output
# folder, so they are copied next to the database they belong to.
signoff-closed: $(ECO_DESIGN)
	status=0; signoff run signoff/otdr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(ECO_BUILD)/parasitics; \
	cp build/signoff/otdr/parasitics/{SS,TT,FF}.spef $(ECO_BUILD)/parasitics/ || status=1; \
	cp build/signoff/otdr/power/instances.tsv $(ECO_BUILD)/parasitics/power.tsv || status=1; \
	exit $$status

# The hand-off views are checked against the recovered run's port timing, so
# its report and timing tables are kept as well.
signoff-vt: $(ECO_DESIGN)
	status=0; signoff run signoff/otdr_vt.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(ECO_VT_BUILD)/parasitics; \
	cp build/signoff/otdr_vt/parasitics/{SS,TT,FF}.spef $(ECO_VT_BUILD)/parasitics/ || status=1; \
	cp build/signoff/otdr_vt/power/instances.tsv $(ECO_VT_BUILD)/parasitics/power.tsv || status=1; \
	for table in build/signoff/otdr_vt/timing/*/*/sta.tsv; do \
	  mkdir -p $(ECO_VT_BUILD)/signoff/$$(dirname $${table#build/signoff/otdr_vt/}); \
	  cp $$table $(ECO_VT_BUILD)/signoff/$${table#build/signoff/otdr_vt/} || status=1; \
	done; \
	cp build/signoff/otdr_vt/report.json $(ECO_VT_BUILD)/signoff/ || status=1; \
	exit $$status

unit:
	@set -e; for runner in tests/unit/run_*.sh; do echo "== $$runner"; sh $$runner; done

# The bench runs use four cores, so that they repeat exactly.
BENCH_CORES ?= 4

bench: $(ECO_DESIGN)
	signoff run signoff/otdr.toml --only lock,design,bench -j $(BENCH_CORES) --out build/signoff-bench

bench-1200: $(ECO_DESIGN_1200)
	signoff run signoff/otdr_1200.toml --only lock,design,bench -j $(BENCH_CORES) --out build/signoff-bench-1200

coverage: $(ECO_DESIGN)
	signoff run signoff/otdr.toml --only coverage --out build/signoff-coverage

mutants: $(ECO_DESIGN)
	signoff run signoff/otdr.toml --only mutants --out build/signoff-mutants

ci: bench bench-1200 coverage mutants unit eco-unit place equiv early check-floorplan

clean:
	rm -rf $(BUILD) $(VT_BUILD) $(ECO_BUILD) $(ECO_VT_BUILD) build/eco

FORCE:
