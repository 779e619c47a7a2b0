===================================
flow-04: power grid, GDS and decks
===================================

This run wrote the GDS of the routed block and ran the sign-off command's
DRC, LVS and static drop on it. The routed layout is pictured in
`flow-04/layout.png <flow-04/layout.png>`_, drawn by ``make picture`` from
``6_final.def``. Each failure changed the power grid; the
placement, tree and routing were rebuilt each time from the same RTL (that
of 23:40, 59,456 cells from synthesis).

1. Failures and fixes
=====================

The first DRC found the via stacks of the grid:

::

   fail rule/V1.S.3: 46 of 'Min. corner-to-corner spacing between two V1 instances—both
        without a 5 nm M2 end-cap : 30nm' at (24.40, 36.74) in otdr, ... ; stock blocks have none

All markers lay under the M9 straps, where each stack's V1 cut sat on a bare
M2 pad. M2 followpins now run over the M1 followpins, as in the kit's stock
grid, and give every V1 its M2 end cap.

The static drop then missed its limit at the received-bin SRAM:

::

   fail drop/VDD: 2.0576 % (at most 2), 14.4 mV at u_bin_buffer.u_ram.u_macro (65.764, 65.808)

The SRAMs draw their current through the few M4 to M9 stacks where an M9
strap crosses their M4 supply stripes, and the received-bin SRAM had a
single VDD strap over it. The tries that followed are listed below.

=====  ======================================================  ===========  ==============================
Try    Grid over the SRAMs                                     Drop (%)     DRC
=====  ======================================================  ===========  ==============================
1      M9 straps 0.5 um wide, 8 um pitch per net               2.058        clean
2      plus M8 straps on every M4 stripe, stacked along them   pass         M7.W.2, 86 markers
3      M6 straps on the stripes                                not built    M6 takes no width that fits
4      M9 straps 0.8 um wide                                   pass         M7.W.2, 2,364 markers
5      M9 straps 0.6 um wide                                   1.926        M5.W.3, 4,722 markers
6      M9 straps 0.62 um wide                                  1.907        clean
=====  ======================================================  ===========  ==============================

A stack's M5 and M7 pads are as wide as the strap above them. The deck allows
M7 no wider than 640 nm across (M7.W.2), and no M5 pad whose width is an even
multiple of 24 nm (M5.W.3), so the straps are 0.62 um wide. Limiting the M8
stacks to narrow M7 pads left one single-cut stack per stripe, fewer cuts
than the M9 straps alone give, and was not pursued.

2. Result
=========

On the final grid the command passed DRC, LVS and the drop:

::

   PASS  lvs          7 of 7 items passed, 182 s
   PASS  drc          3 of 3 items passed, 304 s
         note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 634 s
   figures: ir_drop_pct=1.907, ir_drop_mv=13.35

The routed block had no router violation. A further run of the command on
the same database (``--only slack,electrical,clocks,placement,macros,grid,
routing,equiv``) passed all eight groups:

::

   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  macros       15 of 15 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  routing      6 of 6 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 457 s
   figures: die_area_um2=25892 core_area_um2=24492 cell_area_um2=10343
            wire_length_um=3.1685e+05 period_ns=1 setup_slack_ns=0.02993 hold_slack_ns=0.006598 It holds 67,587
cells (taps, fill and macros aside), of which 4,187 are hold buffers; 5.4% are
SLVT, 14.1% LVT and 80.5% RVT.

After this run every scan chain was made to end on a flop with a
synchronous reset, so that the scan outputs are known after reset in the
four-state simulation. The rebuilt block passed the command's slack,
electrical, clocks and routing checks again (setup slack +32.2 ps, hold
+7.0 ps), and the CI run (``make ci``) passed on it. The SRAM clocks led the
mean flop arrival by 47.5 to 69.8 ps at FF (flow/cts.tcl's own report).

3. Not checked
==============

The drop rests on the macros' stated power plus the Liberty's clock-pin
energy, which counts the SRAMs twice (design review, R12), so its margin of
0.09 points is larger in fact than the figure shows; it is still thin. DRC
ran on a fifth of the die's windows, as the command draws them, and LVS
traces metal to pins only, with the SRAMs as black boxes. The received-bin
SRAM clock leads vary with each rebuild of the tree: in this final database
they are 47.5 ps (received-bin SRAM) to 69.8 ps at FF and 71 to 124 ps at SS,
against the mean flop arrival, where flow-02 and flow-03 had the received-bin
SRAM at 23 and 16 ps.
