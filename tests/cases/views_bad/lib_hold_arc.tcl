# ============================================================================
# lib_hold_arc.tcl    bs_frame without its hold arc
# ============================================================================

set target check-views-lib-tt-shift
set view   otdr_tt.lib

proc damage {text} {
  set lines [split $text \n]
  lassign [liberty_group $lines bs_frame hold_rising] first last
  join [lreplace $lines $first $last] \n
}
