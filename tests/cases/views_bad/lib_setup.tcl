# ============================================================================
# lib_setup.tcl    ref_valid setup arc 30 ps too tight
# ============================================================================

set target check-views-lib-ss-func
set view   otdr_ss.lib

proc damage {text} {
  set lines [split $text \n]
  lassign [liberty_group $lines ref_valid setup_rising] first last
  join [shift_tables $lines $first $last {rise_constraint fall_constraint} 30] \n
}
