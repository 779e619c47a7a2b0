# ============================================================================
# lib_missing.tcl    No SS view at all
# ============================================================================

set target check-views-lib-ss-shift
set view   otdr_ss.lib

proc damage {text} {
  return ""
}
