# ============================================================================
# sdc_unmatched.tcl    Snapshot exception names no cell
# ============================================================================

set target check-views-sdc-func
set view   otdr_func.sdc

proc damage {text} {
  string map {u_ring_node.snapshot* u_ring_node.snapshot_copy*} $text
}
