# ============================================================================
# checks.mk    Own checks of scan, reset, Vt mix and clock arrival
# ============================================================================

# The SRAM clock lead is judged on the parasitics that the whole sign-off
# run extracts. make signoff copies them next to the database, since the
# next run of the same configuration empties the sign-off output folder.
CHECK_NETLIST    ?= $(BUILD)/6_final.v
CHECK_DB         ?= $(BUILD)/6_final.odb
CHECK_PARASITICS ?= $(BUILD)/parasitics
CHECK_CHAINS     ?= $(BUILD)/scan_chains.txt
CHECK_OUT        ?= build/checks

.PHONY: checks checks-vt scan-sim xcheck vt-mix port-clock

checks: scan-sim xcheck vt-mix port-clock

# The recovered database keeps the closed one's scan chains.
checks-vt:
	$(MAKE) checks CHECK_NETLIST=$(VT_BUILD)/6_final.v CHECK_DB=$(VT_BUILD)/6_final.odb \
	  CHECK_PARASITICS=$(VT_BUILD)/parasitics CHECK_OUT=build/checks-vt

# ----------------------------------------------------------------------------
# Simulations of the netlist
# ----------------------------------------------------------------------------

scan-sim:
	sh scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_OUT)/scan_shift

xcheck:
	sh scripts/xcheck.sh $(CHECK_NETLIST) $(CHECK_OUT)/xcheck

# ----------------------------------------------------------------------------
# Layout database
# ----------------------------------------------------------------------------

vt-mix:
	@mkdir -p $(CHECK_OUT)
	VT_MIX_DESIGN=$(CHECK_DB) \
	  $(LAYOUT_RUN) -log $(CHECK_OUT)/vt_mix.log scripts/vt_mix.tcl

# The SS run only reports. The FF run also judges the early SRAM branch.
port-clock:
	@mkdir -p $(CHECK_OUT)
	PORT_CLOCK_DESIGN=$(CHECK_DB) PORT_CLOCK_SPEF=$(CHECK_PARASITICS)/SS.spef PORT_CLOCK_CORNER=ss \
	  $(LAYOUT_RUN) -log $(CHECK_OUT)/port_clock_ss.log scripts/port_clock.tcl
	PORT_CLOCK_DESIGN=$(CHECK_DB) PORT_CLOCK_SPEF=$(CHECK_PARASITICS)/FF.spef PORT_CLOCK_CORNER=ff \
	  $(LAYOUT_RUN) -log $(CHECK_OUT)/port_clock_ff.log scripts/port_clock.tcl
