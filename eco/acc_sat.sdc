# ============================================================================
# acc_sat.sdc    Crossing of the ACC_SAT snapshot bit
# ============================================================================

# ACC_SAT's snapshot and status registers are spare flops, so the
# u_ring_node.snapshot* and u_ring_node.status_ring* patterns of the crossing
# constraints do not match them. They are named as the change's plan uses
# them (specification, section 7.10). The snapshot bit stands still while
# the request is high, as the other snapshot bits do, and takes the same
# one-period bound.
set acc_sat_snapshot [get_cells {spare_ring_node_0_sdfhx1_1}]
set acc_sat_status   [get_cells {spare_ring_node_0_sdfhx1_0}]

# Snapshot bit to its ring-side copy, bounded like the other snapshot bits
set_max_delay 1000 -ignore_clock_latency -from $acc_sat_snapshot -to $acc_sat_status

# No hold check, because the copy waits for the synchronized acknowledge
set_false_path -hold -from $acc_sat_snapshot -to $acc_sat_status
