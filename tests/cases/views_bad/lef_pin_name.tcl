# ============================================================================
# lef_pin_name.tcl    res_last renamed in the abstract
# ============================================================================

set target check-views-lef
set view   otdr.lef

proc damage {text} {
  regsub -all {\mres_last\M} $text res_lst text
  return $text
}
