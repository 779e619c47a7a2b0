=====================================================
eco-01: trials of the ACC_SAT metal change
=====================================================

These trials built the metal change of release 1.2 (specification, section
7.10) on the release 1.1 databases of run release-02, in a working checkout
with build/ on the local cache, while eco/acc_sat_plan.py and
eco/acc_sat.tcl were written. They decided the shape of the lane logic, the
hold buffers of the window, the choice of tapped nets and the scan links.
The timing figures in sections 1 to 3 are the layout tool's own, from its
extraction at the end of eco/acc_sat.tcl. Sections 4 and 5 are two partial
sign-off runs.

1. Lane logic on the recovered base
===================================

The first plan built each lane's flag in four stages behind the overflow
selects (AND2 and NOR2, NAND2, NAND2 with the write qualifier, INV) and
clocked the flop from the nearest leaf buffer of the lane's gated tree. On
the closed base the new paths kept 120.9 ps at SS. On the recovered base,
where the Vt recovery had spent the slack of the accumulator paths, lane 1
missed by 29.9 ps:

::

   24   16.12  132.16  116.48 1288.89 ^ u_lane[1].u_mac._4413_/Y (AND3x2_ASAP7_75t_R)
    1    1.04   43.12   52.15 1341.04 v spare_lane1_0_nor2x1_0/Y (NOR2x1_ASAP7_75t_R)
    1    1.06   28.92   28.20 1369.24 ^ spare_lane1_0_nand2x1_1/Y (NAND2x1_ASAP7_75t_R)
    1    1.37   49.78   20.66 1389.90 v spare_lane1_0_nand2x1_0/Y (NAND2x1_ASAP7_75t_R)
    1    1.04   21.25   19.52 1409.43 ^ spare_lane1_0_invx2_0/Y (INVx2_ASAP7_75t_R)
                                -29.90   slack (VIOLATED)

The write qualifier comes early, so the late selects now pass two gates
only: the next state is AOI22(no_negative, no_positive, ~write, ~write).
The qualifier is the next state of the lane's write enable (~rst & acc_5),
already present next to the adder, which saved the wire from acc_5 in the
middle of the die. The flop now takes the leaf of the nearest accumulator
data register. Lane 1 then kept +3.0 ps in the tool and lane 5 +5.8 ps; the
sign-off runs read +12.8 ps (section 5 of runs/signoff-05.rst).

2. Hold of the window
=====================

The window register runs on the free clock, whose leaf reaches it at
151 ps at FF, and the snapshot bit on the gated core clock at 243 ps. The
direct path missed hold by 35.0 ps at FF. Five spare BUFx2 on the window's
way to the snapshot raised it to +37.0 ps. The window's scan link first went
in front of an ungated flop, a synchronizer's second stage (-32.7 ps, and a
chain rule broken), and then in front of a lane register (-47.0 ps). It now
leaves from the delayed copy into a snapshot flop of the gated core clock,
and no link is made behind a synchronizer's first stage: the new links keep
at least +25.5 ps in the tool.

3. Tapped nets and the upper masks
==================================

With all changed nets held to M2 to M4, the first trial still rerouted the
wires of nets that only gained a pin (the buffered resets, the acc_5
outputs, two clock leaves) on M5 to M7, because their old wires used those
layers. The plan now prefers a net wired no higher than M4 among the nets
that carry the same function, and a clock leaf wired no higher than M5.
Afterwards only two or three neighbouring nets, moved by the router, change
on M5, and M6 to M9 keep their shapes. The figures of the defdiff between
base and changed DEF (segments that differ, by layer) were:

============================  ======  ======  ======  ======  ======  ======  ======
Trial                         M1      M2      M3      M4      M5      M6      M7
============================  ======  ======  ======  ======  ======  ======  ======
all touched nets on M2-M4     700     2,554   2,087   604     108     75      20
low nets preferred            622     2,017   1,370   326     12      0       0
with scan links               594     2,147   1,586   382     11      0       0
============================  ======  ======  ======  ======  ======  ======  ======

4. Partial sign-off of the recovered change
===========================================

The first whole sign-off run of the recovered change (before the scan links)
failed where it should:

::

   FAIL  equiv        5 of 6 items passed, 740 s
           fail registers: 1 of 13854 registers' next states differ from the synthesised netlist: u_ring_node.ring_out_data[4]
           note: 1 registers of the synthesised netlist have no partner: u_ring_node.status_ring[132]
   ERROR power        0 of 1 items passed, 448 s
           error run: the workload case=workload,cases= fails on the final netlist: BENCH FAIL, after: [ 1793.7 ns] MISMATCH before the stimulus: FLAGS 0x11, expected CFG_VALID alone
   FAIL  exceptions   2 of 3 items passed, 436 s
           fail reasons: 2 of 14 exceptions have no reason ...: set_max_delay at eco/acc_sat.sdc:13, set_false_path at eco/acc_sat.sdc:14

The status bit's next state was inverted: its AOI22 gives the true select
of copy ? snapshot : status, and the plan fed it straight to the NOR2 with
the ring reset. An inverter now comes between them. The two exceptions got
their reasons right above them. The bench failed in reset_ring as expected,
since that run still used the 1.1 testbench, which expects ACC_SAT at 0.
Frozen (12 of 12), slack (36 of 36, setup +13.9 ps, hold +11.9 ps),
crossings, routing, DRC and LVS passed, and the ten faults were caught.

5. Logic checks of the closed change
====================================

``signoff run signoff/otdr.toml --only equiv,rtl,exceptions,crossings,frozen,structure``
on the corrected closed change with the scan links passed equiv, rtl,
exceptions, crossings and structure, and failed frozen:

::

   FAIL  frozen       9 of 12 items passed, 121 s
           fail layer/M6: 1 changes: net2897 (VIA56 gone from 137.772 24.464)
           fail layer/V6: 1 changes: net2897 (VIA67 gone from 138.128 24.464)
           fail layer/M7: 1 changes: net2897 (VIA67 gone from 138.128 24.464)

net2897 is a scan-enable net whose follower the plan had chosen for lane
2's flop. The plan now skips scan links whose nets are wired above M4, and
the clean run signoff-05 passed frozen with M6 to M9 held.

Not run in these trials: coverage and mutants on the final testbench, the
faults of the new spare check, and the hand-off.
