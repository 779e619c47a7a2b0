# ============================================================================
# acc_sat.sdc    Crossing of the ACC_SAT snapshot bit
# ============================================================================

# ACC_SAT's snapshot and status registers are spare flops, so the
# u_ring_node.snapshot* and u_ring_node.status_ring* patterns of the crossing
# constraints do not match them. They are found by the nets that the change
# gives their outputs. The snapshot bit stands still while the request is
# high, as the other snapshot bits do, and takes the same one-period bound.
set acc_sat_snapshot [get_cells -of_objects [get_pins -of_objects [get_nets eco_acc_sat_snapshot_n] -filter "direction == output"]]
set acc_sat_status   [get_cells -of_objects [get_pins -of_objects [get_nets eco_acc_sat_status_n] -filter "direction == output"]]

# Snapshot bit to its ring-side copy, bounded like the other snapshot bits
set_max_delay 1000 -ignore_clock_latency -from $acc_sat_snapshot -to $acc_sat_status

# No hold check, because the copy waits for the synchronized acknowledge
set_false_path -hold -from $acc_sat_snapshot -to $acc_sat_status
