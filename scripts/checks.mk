# ============================================================================
# checks.mk    Own checks of scan, reset, Vt mix and clock arrival
# ============================================================================

# The SRAM clock lead is judged on the parasitics that the whole sign-off
# run extracts, so port-clock follows that run.
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_DB      ?= $(BUILD)/6_final.odb
CHECK_SPEF    ?= build/signoff/otdr/parasitics/FF.spef
CHECK_CHAINS  ?= $(BUILD)/scan_chains.txt
CHECK_OUT     ?= build/checks

.PHONY: checks scan-sim xcheck vt-mix port-clock

checks: scan-sim xcheck vt-mix port-clock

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
	PORT_CLOCK_DESIGN=$(CHECK_DB) PORT_CLOCK_SPEF=$(CHECK_SPEF) PORT_CLOCK_CORNER=ss \
	  $(LAYOUT_RUN) -log $(CHECK_OUT)/port_clock_ss.log scripts/port_clock.tcl
	PORT_CLOCK_DESIGN=$(CHECK_DB) PORT_CLOCK_SPEF=$(CHECK_SPEF) PORT_CLOCK_CORNER=ff \
	  $(LAYOUT_RUN) -log $(CHECK_OUT)/port_clock_ff.log scripts/port_clock.tcl
