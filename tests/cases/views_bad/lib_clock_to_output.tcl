# ============================================================================
# lib_clock_to_output.tcl    res_valid clock-to-output 30 ps too fast
# ============================================================================

set target check-views-lib-ff-func
set view   otdr_ff.lib

# Both groups of the arc, the early one with its sdf_cond and the late one
proc damage {text} {
  set lines [split $text \n]
  foreach group {0 1} {
    lassign [liberty_group $lines res_valid rising_edge $group] first last
    set lines [shift_tables $lines $first $last {cell_rise cell_fall} -30]
  }
  join $lines \n
}
