# ============================================================================
# otdr_vt.toml    Sign-off of the Vt-recovered macro, release 1.2
# ============================================================================

include = "signoff/otdr.limits.toml"
design  = "build/eco/design.json"

# ----------------------------------------------------------------------------
# Implementation results
# ----------------------------------------------------------------------------

[files]
synth = "build/otdr_eco/1_synth.v"
def   = "build/otdr_vt_eco/6_final.def"
gds   = "build/otdr_vt_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Metal change on the recovered release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/otdr_vt/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change on release 1.1: spare cells are joined by new wires on M2 to M4, with a few neighbouring nets moved on M5, so every cell stands where it stood and the masks M6 to M9 keep their shapes"

# The recovered macro must leak less at TT than the closed one (1.34 mW in the
# sign-off run of the closed database). The Vt mix itself is not a figure of
# the sign-off run and is checked by the project's own Vt mix script.
[[goal]]
figure = "leakage_power_mw"
max    = 1.33

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/otdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/otdr_shift.sdc"]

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cfg_toggle", "u_ring_node.snap_req", "u_ring_node.snap_ack"]
reason = "update toggle and snapshot request and acknowledge, each into a two-flop synchronizer"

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
reason = "configuration held still from the write that flips the update toggle; the holding register loads only on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot", "spare_ring_node_0_sdfhx1_1"]
to     = ["u_ring_node.status_ring", "spare_ring_node_0_sdfhx1_0"]
reason = "snapshot held still while the request is high; the ring copies it only once the acknowledge is synchronized. The spare flops are ACC_SAT's snapshot and status bits (bit 132)"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Scan shift simulation: two chains of equal length swap their links midway.
[[fault]]
name    = "scan_links_swapped"
build   = "make plant-fault FAULT=swap_scan_links CHECK_BUILD=build/otdr_vt_eco"
command = "make scan-sim CHECK_BUILD=build/otdr_vt_eco"
says    = "SCAN SHIFT FAIL"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr_vt_eco/6_final.v"]

# Four-state check: the result stream's last flag, a control output, loses
# its reset.
[[fault]]
name    = "control_output_unreset"
build   = "make plant-fault FAULT=unreset_control FAULT_REGISTER=u_range_sum.u_res_stream.res_last CHECK_BUILD=build/otdr_vt_eco"
command = "make xcheck CHECK_BUILD=build/otdr_vt_eco"
says    = "XCHECK res_last unknown"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr_vt_eco/6_final.v"]

# Four-state check: the result stream's valid, a control output, loses its
# reset. The testbench holds res_ready low until well after reset, so that
# the handshake cannot clear it.
[[fault]]
name    = "valid_output_unreset"
build   = "make plant-fault FAULT=unreset_control FAULT_REGISTER=u_range_sum.u_res_stream.res_valid CHECK_BUILD=build/otdr_vt_eco"
command = "make xcheck CHECK_BUILD=build/otdr_vt_eco"
says    = "XCHECK res_valid unknown"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr_vt_eco/6_final.v"]

# Four-state check: a bit of the input stage's FIFO count loses its reset.
# No port shows it in this simulation, only the register check does.
[[fault]]
name    = "control_counter_unreset"
build   = "make plant-fault FAULT=unreset_control FAULT_REGISTER=\"u_in_stage.fifo_count[0]\" CHECK_BUILD=build/otdr_vt_eco"
command = "make xcheck CHECK_BUILD=build/otdr_vt_eco"
says    = "XCHECK register u_in_stage.fifo_count[0]"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr_vt_eco/6_final.v"]

# Vt mix: RVT cells swapped to SLVT until SLVT is 30% of the cells.
[[fault]]
name    = "vt_mix_slvt_over"
build   = "make plant-fault FAULT=shift_vt_mix FAULT_FLAVOUR=SL CHECK_BUILD=build/otdr_vt_eco"
command = "make vt-mix CHECK_BUILD=build/otdr_vt_eco"
says    = "VT MIX FAIL: SLVT 30.0%"
needs   = ["build/otdr_vt_eco/6_final.odb"]

# Vt mix: RVT cells swapped to LVT until RVT is 25% of the cells.
[[fault]]
name    = "vt_mix_rvt_under"
build   = "make plant-fault FAULT=shift_vt_mix FAULT_FLAVOUR=L CHECK_BUILD=build/otdr_vt_eco"
command = "make vt-mix CHECK_BUILD=build/otdr_vt_eco"
says    = "RVT 25.0% (at least 30%)"
needs   = ["build/otdr_vt_eco/6_final.odb"]

# SRAM clock lead: lane 0's SRAM moves to the result stream's leaf. No
# sign-off SPEF of this database exists yet, so the check extracts the wires.
[[fault]]
name    = "sram_clock_late_leaf"
build   = "make plant-fault FAULT=late_sram_clock CHECK_BUILD=build/otdr_vt_eco"
command = "make port-clock CHECK_BUILD=build/otdr_vt_eco CHECK_PARASITICS=extract"
says    = "PORT CLOCK FAIL: SRAM clock lead"
needs   = ["build/otdr_vt_eco/6_final.odb"]

# Floorplan check: the recovered macro keeps the closed one's floorplan and
# placement, which the hand-written bad floorplan replaces here.
[[fault]]
name    = "floorplan_bad"
build   = "cp tests/cases/floorplan_bad/floorplan_bad.def build/otdr/2_floorplan.def"
command = "make -o build/otdr/3_place.odb check-floorplan"
says    = "FAIL macros: u_lane[1].u_mac.u_ram.u_macro is R270"
needs   = ["build/otdr/2_floorplan.def", "build/otdr/3_place.def"]

# Spare-cell check: one cluster in lane 0 is removed with its tie nets.
[[fault]]
name    = "spare_cluster_removed"
build   = "make plant-fault FAULT=remove_spare_cluster FAULT_CLUSTER=spare_lane0_0 CHECK_BUILD=build/otdr_vt_eco"
command = "make spares CHECK_BUILD=build/otdr_vt_eco SPARE_PLAN=build/otdr_eco/plan.tsv"
says    = "spare spare_lane0_0_tielo of the clock-tree stage is gone"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr/4_cts.def", "build/otdr_eco/plan.tsv"]

# Spare-cell check: one input of a spare NAND2 is disconnected from its tie.
[[fault]]
name    = "spare_input_floating"
build   = "make plant-fault FAULT=float_spare_input FAULT_PIN=spare_fft_3_nand2x1_1/A CHECK_BUILD=build/otdr_vt_eco"
command = "make spares CHECK_BUILD=build/otdr_vt_eco SPARE_PLAN=build/otdr_eco/plan.tsv"
says    = "spare input spare_fft_3_nand2x1_1/A is not tied"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr/4_cts.def", "build/otdr_eco/plan.tsv"]

# Spare-cell check: an input of a used spare NOR2 goes back onto its tie.
[[fault]]
name    = "spare_used_input_retied"
build   = "make plant-fault FAULT=move_spare_pin FAULT_PIN=spare_seq_0_nor2x1_0/B FAULT_NET=spare_seq_0_lo CHECK_BUILD=build/otdr_vt_eco"
command = "make spares CHECK_BUILD=build/otdr_vt_eco SPARE_PLAN=build/otdr_eco/plan.tsv"
says    = "used spare input spare_seq_0_nor2x1_0/B is on spare_seq_0_lo, not on eco_acc_sat_none"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr/4_cts.def", "build/otdr_eco/plan.tsv"]

# Spare-cell check: the ring-side status flop is clocked from a core clock leaf.
[[fault]]
name    = "spare_used_clock_moved"
build   = "make plant-fault FAULT=move_spare_pin FAULT_PIN=spare_ring_node_0_sdfhx1_0/CLK FAULT_NET=clknet_leaf_1__0397_ CHECK_BUILD=build/otdr_vt_eco"
command = "make spares CHECK_BUILD=build/otdr_vt_eco SPARE_PLAN=build/otdr_eco/plan.tsv"
says    = "used spare clock spare_ring_node_0_sdfhx1_0/CLK is on clknet_leaf_1__0397_, not on clknet_leaf_2__0396_"
needs   = ["build/otdr_vt_eco/6_final.odb", "build/otdr/4_cts.def", "build/otdr_eco/plan.tsv"]
