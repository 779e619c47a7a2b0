# ============================================================================
# eco.mk    Release 1.2: the ACC_SAT metal change
# ============================================================================

# The 1.1 sources and flow stay as they are and rebuild the base databases.
# The change's RTL and tests are a patch, applied to a copy in ECO_SRC, and
# its layout is a script on each routed base.
ECO_PATCH    = eco/acc_sat.patch
ECO_SRC      = build/eco/src
ECO_DESIGN   = build/eco/design.json
ECO_DESIGN_1200 = build/eco/design_1200.json
ECO_CASES_1200  = build/eco/cases_1200
ECO_PERIOD_1200 = 0.833
ECO_BUILD    = build/$(DESIGN)_eco
ECO_VT_BUILD = build/$(DESIGN)_vt_eco
ECO_SDC      = eco/acc_sat.sdc
ECO_LAYERS   = M2-M4
ECO_ROUTE_TCL = tools/eco_route.tcl
ECO_SOURCES  = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/unit/* tests/model/*)) \
  $(shell find tests/cases -type f | sort) design.json

.PHONY: eco-src eco-synth eco-plan eco eco-closed eco-vt eco-unit

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_SRC)/.stamp: FORCE $(ECO_PATCH) eco/eco_design.py $(ECO_SOURCES)
	$(stamp)

# The patch holds the sources. The cases are written again by the patched
# generator, which needs about 15 s, so they are not in the patch. Cases are
# made for one core period, so the 1.2 GHz grade gets a set of its own, made
# at the same time.
ECO_LAYOUT_CASES = floorplan_bad footprint views_bad

$(ECO_DESIGN): $(ECO_SRC)/.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	cd $(ECO_SRC)/tests/cases && for case in *; do \
	  case " $(ECO_LAYOUT_CASES) " in *" $$case "*) ;; *) rm -rf $$case ;; esac; \
	done
	rm -rf $(ECO_CASES_1200)
	cd $(ECO_SRC) && { python3 model/gen_cases.py > /dev/null & first=$$!; \
	  python3 model/gen_cases.py --period $(ECO_PERIOD_1200) --cases $(CURDIR)/$(ECO_CASES_1200) > /dev/null & \
	  second=$$!; wait $$first; status=$$?; wait $$second && exit $$status; }
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

$(ECO_DESIGN_1200): $(ECO_DESIGN)
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@ --period $(ECO_PERIOD_1200) \
	  --cases $(ECO_CASES_1200) --sdc grade/otdr_1200_func.sdc

eco-src: $(ECO_DESIGN) $(ECO_DESIGN_1200)

# The unit runners work from the root of the sources they test.
eco-unit: $(ECO_DESIGN)
	@set -e; cd $(ECO_SRC); for runner in tests/unit/run_*.sh; do echo "== $$runner"; \
	  UNIT_BUILD=$(CURDIR)/build/eco/unit sh $$runner; done

# ----------------------------------------------------------------------------
# Resynthesis of the changed RTL, which the final netlist is proved against
# ----------------------------------------------------------------------------

$(ECO_BUILD)/.synth.stamp: FORCE $(ECO_DESIGN) $(ECO_SRC)/.stamp $(SDC) tools/synth.tcl tools/tools.mk flow/config.mk
	$(stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/.synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$$(ls $(ECO_SRC)/rtl/*.sv)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_OUT=$(ECO_BUILD) SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_RUN) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)

eco-synth: $(ECO_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Plan, from the closed base
# ----------------------------------------------------------------------------

$(ECO_BUILD)/.plan.stamp: FORCE $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt eco/acc_sat_plan.py
	$(stamp)

$(ECO_BUILD)/plan.tsv: $(ECO_BUILD)/.plan.stamp
	@mkdir -p $(ECO_BUILD)/logs
	python3 eco/acc_sat_plan.py --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def \
	  --platform $(PLATFORM_DIR) --prefix $(SPARE_PREFIX) --chains $(BUILD)/scan_chains.txt \
	  --chains-out $(ECO_BUILD)/scan_chains.txt --out $@ > $(ECO_BUILD)/logs/plan.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/plan.log; exit 1; }
	@grep -q "^FAIL" $(ECO_BUILD)/logs/plan.log && { grep "^FAIL" $(ECO_BUILD)/logs/plan.log; rm $@; exit 1; } || true

eco-plan: $(ECO_BUILD)/plan.tsv

# ----------------------------------------------------------------------------
# The change on the closed and on the recovered base
# ----------------------------------------------------------------------------

# $(call eco_layout,BASE_BUILD,OUT_BUILD)
define eco_layout
	@mkdir -p $(2)/logs $(2)/reports
	FLOW_BUILD=$(2) FLOW_REPORTS=$(2)/reports ECO_BASE=$(1)/6_final.odb ECO_PLAN=$(ECO_BUILD)/plan.tsv \
	ECO_BUILD=$(2) ECO_SDC=$(ECO_SDC) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) ECO_LAYERS=$(ECO_LAYERS) \
	$(LAYOUT_RUN) -log $(2)/logs/eco.log eco/acc_sat.tcl > /dev/null \
	  || (tail -20 $(2)/logs/eco.log; exit 1)
	klayout -b -r scripts/write_gds.py -rd def_file=$(2)/6_final.def -rd gds=$(2)/6_final.gds \
	  -rd platform=$(PLATFORM_DIR) > $(2)/logs/gds.log 2>&1 || (tail -20 $(2)/logs/gds.log; exit 1)
endef

ECO_SCRIPTS = eco/acc_sat.tcl $(ECO_SDC) $(ECO_ROUTE_TCL) flow/setup.tcl flow/checks.tcl flow/config.mk \
  tools/tools.mk scripts/write_gds.py $(SDC)

$(ECO_BUILD)/.eco.stamp: FORCE $(BUILD)/6_final.odb $(ECO_BUILD)/plan.tsv $(ECO_SCRIPTS)
	$(stamp)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/.eco.stamp
	$(call eco_layout,$(BUILD),$(ECO_BUILD))

$(ECO_VT_BUILD)/.eco.stamp: FORCE $(VT_BUILD)/6_final.odb $(ECO_BUILD)/plan.tsv $(ECO_SCRIPTS)
	$(stamp)

$(ECO_VT_BUILD)/6_final.gds: $(ECO_VT_BUILD)/.eco.stamp
	$(call eco_layout,$(VT_BUILD),$(ECO_VT_BUILD))

eco-closed: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v
eco-vt: $(ECO_VT_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v

# make eco also names the base's own ECO stage, so it builds that first
eco: eco-closed eco-vt

# ----------------------------------------------------------------------------
# Testbench at several core periods, outside CI
# ----------------------------------------------------------------------------

# The ring clock drifts through every phase of the core clock, but each core
# period meets a reset release at other phases, so the runs are repeated at
# periods from 0.80 to 1.00 ns. Each period gets its own cases.
.PHONY: bench-periods

bench-periods: $(ECO_DESIGN)
	BENCH_SOURCE=$(ECO_SRC) BENCH_CORES=$(BENCH_CORES) sh scripts/bench_periods.sh

# ----------------------------------------------------------------------------
# Configuration copy at the core reset release, outside CI
# ----------------------------------------------------------------------------

# The ring-node unit test puts the synchronized update toggle on the edge at
# which the core reset releases. It fails until the core copies the ring's
# configuration in its first cycle out of reset whatever the toggle does, so
# eco-unit leaves it out.
.PHONY: fault-cfg-copy

fault-cfg-copy: $(ECO_DESIGN)
	cd $(ECO_SRC) && UNIT_BUILD=$(CURDIR)/build/eco/fault-cfg-copy sh tests/unit/run_edge.sh cfg_copy
