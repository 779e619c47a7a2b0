# ============================================================================
# lef_size.tcl    Abstract one site narrower than the die
# ============================================================================

set target check-views-lef
set view   otdr.lef

proc damage {text} {
  regexp {SIZE (\S+) BY} $text -> width
  regsub {SIZE \S+ BY} $text "SIZE [format %.3f [expr {$width - 0.054}]] BY" text
  return $text
}
