# ============================================================================
# sdc_source.tcl    func constraints source the sign-off helper
# ============================================================================

set target check-views-sdc-func
set view   otdr_func.sdc

proc damage {text} {
  return "source /opt/signoff/sdc.tcl\n$text"
}
