# ============================================================================
# otdr_crossings.sdc    Asynchronous inputs and clock crossings
# ============================================================================

# Every bound is one functional core period (clk_period, set by the file that
# sources this one), counted without clock latency, and each path carries no
# hold check. The reason for each bound stands above it.

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and reach only the first stage of a
# reset synchronizer. Any bound is safe there, and one core period keeps the
# wire from the port short, so that both resets reach their first stages in
# the same core cycle as far as the port allows.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer, not a hold check, takes care of the reset's edges.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# ring_clk to clk
# ----------------------------------------------------------------------------

set toggle_request [get_pins {
  u_ring_node.u_sync_toggle.meta*/D u_ring_node.u_sync_req.meta*/D u_ring_node.u_sync_ring_reset.meta*/D
}]

# Update toggle, snapshot request and the ring's reset flag enter two-flop
# synchronizers. One core period lets the first stage see a change at the
# first or second core edge after it leaves the ring, which is what the copy
# and handshake latencies of the specification count.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $toggle_request
# Synchronizer inputs carry no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $toggle_request

# The configuration registers change only at a ring edge that flips the
# toggle, and the holding register loads on the toggle change at the second
# core edge after the synchronizer's first stage samples it. The data leave
# the ring with the toggle, so any bound below two core periods is safe for
# that load. The registers take their defaults at the ring edge where
# ring_rst_last falls, and the holding register loads where the synchronized
# copy of ring_rst_last falls, 2 to 4 core edges later, as it does on a
# toggle change. The load in the core's first cycle out of reset can meet a
# ring edge at any phase, and the toggle change of that edge loads again and
# restarts the CFG_VALID count 2 to 4 core edges later. One core period
# keeps a full period in hand for the first load and settles the data before
# the second.
set configuration [get_cells {u_ring_node.reg_*}]
set holding [get_cells {
  u_ring_node.cfg_enable* u_ring_node.cfg_nec_* u_ring_node.cfg_frame_blocks*
  u_ring_node.cfg_set_frames* u_ring_node.cfg_inv_shift*
}]
set_max_delay $clk_period -ignore_clock_latency -from $configuration -to $holding
# Held data: every load that CFG_VALID admits waits for the synchronized
# toggle or follows quiet cycles of it, so no hold check.
set_false_path -hold -from $configuration -to $holding

# ----------------------------------------------------------------------------
# clk to ring_clk
# ----------------------------------------------------------------------------

set acknowledge [get_pins {u_ring_node.u_sync_ack.meta*/D}]

# Snapshot acknowledge enters a two-flop synchronizer on the ring clock. A
# bound of one core period, a twelfth of the ring period, has no effect on the
# handshake's ring cycles and keeps the wire short.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge
# Synchronizer input, no hold check.
set_false_path -hold -from [get_clocks clk] -to $acknowledge

# The snapshot register stands still while the request is high, and the ring
# copies it only once the acknowledge is synchronized, two ring edges after
# the acknowledge flips. Any bound under a ring period is safe, and one core
# period keeps the snapshot bits as short as the acknowledge.
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells {u_ring_node.snapshot*}] -to [get_cells {u_ring_node.status_ring*}]
# Held data: the copy waits for the synchronized acknowledge, so no hold check.
set_false_path -hold -from [get_cells {u_ring_node.snapshot*}] -to [get_cells {u_ring_node.status_ring*}]
