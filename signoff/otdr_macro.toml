# ============================================================================
# otdr_macro.toml    Memories, scan and crossings of every configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# The workload's activity is taken over its stimulus and drain, which the
# testbench marks, and not over the configuration before line 0.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after the first placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other; transparent while their clock is low, read only by scan inputs"

# ----------------------------------------------------------------------------
# Carry-save registers
# ----------------------------------------------------------------------------

# Synthesis rebuilds the compressor trees of the lane and twiddle products,
# so each sum and carry register pair may hold another split of the same
# total, and the registers that add the pairs differ as functions of them.
# The total and every register after the adds are the RTL's, which the
# random runs and the twelve testbench runs on the final netlist check.
[[retimed]]
registers = ["u_lane*.u_mac.prod_*", "u_lane*.u_mac.pair_*", "u_fft.g_stage*.g_twiddle.prod_*",
             "u_fft.g_stage*.g_twiddle.rounded_*"]
reason    = "synthesis rebuilds the carry-save compressor trees, so the split of each product between its sum and carry registers, and the adds that take the split, differ from the RTL's while every total is equal"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cfg_toggle", "u_ring_node.snap_req", "u_ring_node.snap_ack", "u_ring_node.ring_rst_last"]
reason = "update toggle, snapshot request and acknowledge, and the ring's reset flag that masks the configuration copy, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_n"]
modes  = ["func"]
reason = "core reset input, synchronized by two plain flops"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta_n"]
modes  = ["func"]
reason = "ring reset input, synchronized by two plain flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.reg_control", "u_ring_node.reg_frame_blocks", "u_ring_node.reg_set_frames", "u_ring_node.reg_inv_shift", "u_ring_node.reg_nec_step"]
reason = "configuration that changes only at a ring edge that flips the update toggle, held through a ring reset; the holding register loads on a change of the synchronized toggle, in the core's first cycle out of reset, or where the synchronized ring reset falls; a ring edge that meets the first-cycle load flips the toggle, whose change loads again and restarts the CFG_VALID count before CFG_VALID is set; the registers take their defaults at the ring edge where ring_rst_last falls, and the load on the fall of its synchronized copy comes 2 to 4 core edges later, as a toggle change's load does; no load while the synchronized ring reset is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot"]
to     = ["u_ring_node.status_ring"]
reason = "snapshot held still while the request is high; the ring copies it only once the acknowledge is synchronized"
