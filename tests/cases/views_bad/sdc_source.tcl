# ============================================================================
# sdc_source.tcl    1.0 GHz shift constraints source the sign-off helper
# ============================================================================

set target check-views-sdc-1000-shift
set view   otdr_1000_shift.sdc

proc damage {text} {
  return "source /opt/signoff/sdc.tcl\n$text"
}
