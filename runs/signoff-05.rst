=====================================================
signoff-05: release 1.2, ACC_SAT in metal on 1.1
=====================================================

This run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 2b12b50 with an empty build folder, beside the locked limits. It
rebuilt both release 1.1 bases from the 1.1 sources, made the ACC_SAT change
of specification section 7.10 on each, and signed off and checked the two
changed databases. It took 48 minutes 48 seconds on 8 cores for sign-off
and 8 threads for the layout tool.

1. Steps
========

Each step is listed below with its time from the make log.

===============  ========  ======================================================
Step             Time      Result
===============  ========  ======================================================
layout           1:25      closed 1.1 base, synthesis to GDS
base-parasitics  2:56      sign-off extraction of the base, for the recovery
vt               0:45      recovered 1.1 base
eco              1:30      resynthesis of the patched RTL, plan, change on both
                           bases, GDS
signoff-closed   21:10     SIGNOFF PASS otdr, 30 checks
checks           0:23      scan shift, four-state, Vt mix, SRAM clock lead,
                           spares
check-floorplan  0:05      all targets met
signoff-vt       19:55     SIGNOFF PASS otdr_vt, 30 checks
checks-vt        0:39      pass
===============  ========  ======================================================

::

   PASS  frozen       12 of 12 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 1169 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  faults       12 of 12 items passed, 77 s
   SIGNOFF PASS otdr: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS otdr_vt: 30 passed; not applicable: antenna, rebuilt, levels, record

Record was not applicable because the run wrote the figures to
runs/signoff.csv. The release run release-03 compares them.

2. The bases
============

The closed base's final and clock-tree DEFs and the recovered base's final
DEF were equal byte for byte to those of release-02, the release run of
1.1. The base's SPEF files from sign-off's extraction differ from
release-02's in their date line only, so the recovery timed with the same
parasitics. The GDS differs in the time stamps that the writer puts into it.

3. The change
=============

The plan used 69 of the 816 spares and moved 251 pins. The spare check
listed them by type:

::

   spare cells by type:          used  free
     AND2x2_ASAP7_75t_R             9    42
     AOI22x1_ASAP7_75t_R           11    40
     BUFx2_ASAP7_75t_R              5    46
     DFFASRHQNx1_ASAP7_75t_R        0    51
     INVx2_ASAP7_75t_R             12    90
     NAND2x1_ASAP7_75t_R            4    98
     NOR2x1_ASAP7_75t_R            15    87
     OAI22x1_ASAP7_75t_R            1    50
     SDFHx1_ASAP7_75t_R            12    90
     TIEHIx1_ASAP7_75t_R            0    51
     TIELOx1_ASAP7_75t_R            0    51
     XOR2x1_ASAP7_75t_R             0    51
     total                         69   747
   pass plan: all 251 pins on their nets (69 used spares, 13 other cells)

Sign-off's frozen check found 0 cells added, removed, resized or moved, and
no change in the base layers, pins, pin order, outline, ports and the masks
M6, V6, M7, V7, M8, V8 and M9. It counted 174 nets rerouted on the closed
base and 173 on the recovered one: the 69 new nets, the tie nets of the 18
clusters used, the nets that gained a pin and a few neighbours that the
router moved (nets_rerouted.txt, written by scripts/net_changes.py from the
two DEFs, lists the same 174 on the closed base). Counted segment by
segment against the base DEF, the wires
changed on M1 to M4 and, for two or three neighbours, on M5 (runs/eco-01.rst,
section 3). Detailed routing ended with no violation on either base, and the
global router's overflow of the recovered change was 3 tracks on 3 edges
against none on the closed one.

The crossing constraints matched as below on the closed change
(constraint_matches.txt, written by eco/acc_sat.tcl). The RTL-path patterns
match no spare, and eco/acc_sat.sdc names the two spare flops of bit 132.

::

   snapshot* (from)                        132 objects, spares: none
   status_ring* (to)                       132 objects, spares: none
   ACC_SAT snapshot bit (from)               1 objects, spares: spare_ring_node_0_sdfhx1_1
   ACC_SAT status bit (to)                   1 objects, spares: spare_ring_node_0_sdfhx1_0

4. Figures against release-02
=============================

The new paths are the paths that start or end at a used spare or end at
``ring_out_data[4]``, taken from the sign-off timing tables (``slack`` lines
of timing/<mode>/<corner>/sta.tsv): 39 setup and 38 hold ends in each
configuration. Figures through the SRAMs rest on their typical-only views
and are estimates.

=====================================  ==========  ==========  ==========  ==========
Figure                                 1.1 closed  1.2 closed  1.1 recov.  1.2 recov.
=====================================  ==========  ==========  ==========  ==========
Setup at SS, design (ps)               +26.0       +26.0       +26.3       +12.8
Setup at SS, new paths (ps)            n/a         +166.1      n/a         +12.8
Hold at FF, design (ps)                +11.8       +11.9       +11.8       +11.9
Hold at FF, new paths (ps)             n/a         +14.9       n/a         +14.6
Setup at SS, shift (ps)                +763.0      +762.1      +763.0      +762.1
Static drop, VDD and VSS               1.907%,     1.907%,     1.907%,     1.907%,
                                       1.615%      1.615%      1.615%      1.615%
TT leakage (mW)                        1.336       1.336       1.324       1.324
Power on the workload at TT (mW)       77.93       77.92       77.84       77.83
SLVT, RVT share of cells               5.4, 80.7%  5.4, 80.7%  3.9, 89.2%  3.9, 89.2%
Placed cells, cell area (um2)          68,528,     68,528,     68,528,     68,528,
                                       10,487      10,487      10,487      10,487
Wire length (um)                       318,341     320,044     318,341     320,048
Synthesized cells (for equivalence)    59,446      59,936      59,446      59,936
Nets rerouted                          n/a         174         n/a         173
=====================================  ==========  ==========  ==========  ==========

The recovered macro's worst setup path is now lane 5's new flag
(runs/signoff-05/otdr_vt/setup_func_SS.txt): the accumulator's overflow
select arrives at 1,274 ps through the adder, as for the data registers,
and the flag's AND2 and AOI22, RVT spares, add 86 ps. The Vt
recovery had spent the slack of those accumulator paths down to about
40 ps, so the flag keeps 12.8 ps where the data registers keep about 40.
On the closed base the same path keeps 166.1 ps. The worst hold of the new
paths is a new scan link into lane 3's flag. The resynthesis of the patched
RTL, which sign-off's equivalence check compares with, has 490 cells more
than the 1.1 synthesis because synthesis chose other adder structures, and
its cell count stands for nothing on the die.

5. Own checks
=============

On both changed databases the scan shift simulation passed through the new
chain lengths (1,726 to 1,734 flops), the four-state check found every
control output and every reset register known after reset, the Vt mix was
SLVT 5.4% and RVT 80.7% (closed) and SLVT 3.9% and RVT 89.2% (recovered),
every SRAM clock pin led clk's mean flop arrival by at least 40.0 ps at FF,
the spare check passed with the plan, and the floorplan check passed on the
base. Twelve faults were caught in each configuration, the two new ones on
used spares among them.

6. Hand-off
===========

``make handoff`` in the same clone built the views from the changed
recovered database in 2 minutes 22 seconds, and its checks passed
(27 of 27). The first attempt stopped at the SDC check: the standalone SDC
of the functional mode carried the nested queries by net of the first
eco/acc_sat.sdc as broken text. The constraint now names the two flops
(commit ed48ca9). The abstract LEF is equal byte for byte to those of
release 1.0 and 1.1.

Not run here: ``make check-views-bad`` (run in release-03).
