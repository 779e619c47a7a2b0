# ============================================================================
# sdc_unmatched.tcl    1.2 GHz snapshot exception names no cell
# ============================================================================

set target check-views-sdc-1200-func
set view   otdr_1200_func.sdc

proc damage {text} {
  string map {u_ring_node.snapshot* u_ring_node.snapshot_copy*} $text
}
