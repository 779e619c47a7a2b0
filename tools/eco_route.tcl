# ============================================================================
# eco_route.tcl    Router steps of a metal change
# ============================================================================

# The layout tool's session for small edits on a routed database: opened
# before the edits, it places nothing here and routes only the nets whose
# pins changed, on the layers given.
proc eco_route_begin {} {
  follow_edits
}

proc eco_route_finish {nets layers drc_report} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set_net_routing -layers $layers [get_nets $names]
  set result [follow_edits -detailed -route_args "-output_drc $drc_report"]
  puts "eco: router $result"
  set faults [check_wiring]
  if {$faults} {
    flow_fail "$faults wiring faults after the change"
  }
}
