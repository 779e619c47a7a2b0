=====================================
flow-01: first synthesis and placement
=====================================

This run took the full design from RTL to a legal placement for the first
time: synthesis at SS with a 1000 ps clock, floorplan from the synthesized
area, scan swap, global placement, scan stitching, electrical repair and
detailed placement. It fixed the outline and the floorplan, and it gave the
cell count that corrects the planned size. The picture of the placement,
`flow-01/layout.png <flow-01/layout.png>`_, was drawn by
``scripts/layout_image.tcl`` from ``3_place.def``.

1. Synthesis
============

Synthesis gave 59,529 cells, of which 13,815 are flops and 21 clock gates,
with 11,741 um2 of area including the ten macros (3,183.5 um2). The plan
estimated 53,700 cells, so the count is 11% above it. LANES stays 8.

The count by unit is compared with the plan's estimate below. Cells without a
unit are the ring node's logic and the ties and buffers of the top level,
since the ring node is synthesized flat.

=======================  ========  ========  =======
Unit                     Estimate  Measured  Flops
=======================  ========  ========  =======
Input stage              1,000     690       218
Canceller                5,000     6,778     893
Block former             5,000     7,696     2,111
FFT                      11,000    13,096    3,005
Reference-bin FIFO       1,700     3,973     1,069
Received-bin buffer      800       180       61
Broadcast                700       1,187     581
MAC lanes (8)            20,000    19,216    4,288
CORDIC                   4,000     2,521     593
Range sum and stream     1,500     1,343     314
Sequencer                1,000     1,543     319
Ring node and top        2,000     1,306     363
Reset synchronizers                4         4
Total                    53,700    59,529    13,815
=======================  ========  ========  =======

The excess comes from storage that is held in flops rather than SRAM: the
block former keeps 64 received and 32 reference samples in 2,111 flops, and
the reference-bin FIFO holds its 64 or more entries in 1,069 flops. The
canceller's eight complex taps and their update add a quarter to its
estimate. The CORDIC and the received-bin buffer came out well below their
estimates. The threshold mix after synthesis is 79.6% RVT, 12.1% LVT and 8.3%
SLVT of the cells.

2. Floorplan
============

The outline follows from 52% starting utilization: 9,630 um2 of cells
(counted with their scan flops) and 3,183.5 um2 of macros give a core of
192.24 x 128.25 um at an aspect of 1.50, above the plan's 175 x 117 um
because of the flop count. The lane columns are 22.41 um wide, from
x = 72.96 um to 162.60 um (flow-03 later moved the core's corner to a 2.16 um
margin and the macros onto the routing tracks); the 14 um channel floor beside each lane SRAM sets
that width. The east strip is 30.72 um wide, and the west region, about 62 um
wide, holds the input stage, canceller, block former, FFT and FIFO. The
received-bin SRAM stands at the west end of the spine, the range-sum SRAM on
the east edge 25 um below the north-east corner.

The first grid tried M8 straps over the cell rows, seen while the scripts
were brought up on a scratch netlist with the same ten macros. The grid
generator stopped:

::

   [WARNING PDN-0178] Remaining channel (67.1760, 7.8210) - (79.0020, 9.1890) on M1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

An M8 strap runs parallel to the M1 rails and hides the rails beneath it
from every M1 to M9 stack, of either net. The grid therefore has no M8 in the
cell area: M9 straps of 0.5 um at 8 um per net reach the rails by stacks and
run on over the SRAMs to their M4 supply stripes. M8 is left to the top
level. Run flow-04 later added M2 rails and widened the straps.

3. Placement
============

After detailed placement the design meets the floorplan and scan targets,
and 15 endpoints miss setup at SS with ideal clocks.

==========================================  ===========  ===========
Figure                                      Placement    Limit
==========================================  ===========  ===========
WNS at SS (ps)                              -18.2        0
TNS at SS (ps)                              -178.3       0
Failing endpoints                           15           0
Worst hold slack, ideal clocks (ps)         -11.6        0
Cell and macro area (um2)                   13,157       
Utilization after placement                 52.9%        
Buffers added by repair                     601          
Final placement overflow                    0.099        
Scan chains (flops per chain)               1,726-1,730  8 chains
Lockup latches                              4            
==========================================  ===========  ===========

Twelve of the failing endpoints are bits of ``u_range_sum.write_word``, two
are FFT twiddle products and one is a lane product. The worst path is the
range sum's saturating add, whose overflow select drives 42 bits through
three buffers:

::

   u_range_sum.old_word[32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)     81.17
   ...  32-bit add and carry out                                 667.17
   rebuffer2776/Y (BUFx2_ASAP7_75t_L)                            709.12
   fanout4055/Y (BUFx3_ASAP7_75t_R)                              765.81
   fanout4056/Y (BUFx2_ASAP7_75t_R)                              855.80
   u_range_sum._2287_/Y (AO332x1_ASAP7_75t_R)                    945.72
   u_range_sum.write_word[36]$_DFFE_PP_/D                        945.75
   data required time                                            927.50
   slack (VIOLATED)                                              -18.24

The cause is in the RTL: one overflow flag selects the clamp of all 32 bits
of both halves. A flag for each 16-bit half, or a copy of it, removes the
three buffers. This fix was asked of the range sum's owner. The earlier
placements of the same day missed by 26 to 32 ps in the canceller's
accumulator and the FFT's twiddle products; those paths meet now. No timing
repair ran at this stage, and the clock tree is not built, so hold is not
judged yet.

4. Checks
=========

The placed netlist was proved equal to the RTL in two steps (RTL against the
synthesized netlist, that against the placed one with ``scan_en`` low), both
EQUIVALENT. The early sign-off run on ``build/otdr/3_place.def`` passed
lock, placement (taps), constrained, exceptions and sdc, with the note that
``rst_n`` and ``ring_rst_n`` are timed by their set_max_delay bound alone.
The floorplan check passed on the floorplan and the placement.

Each check written here was seen to fail on a bad input. The floorplan check
on ``tests/cases/floorplan_bad/floorplan_bad.def`` ended with exit 1:

::

   FAIL macros: u_lane[1].u_mac.u_ram.u_macro is R270
   FAIL macros: lane 2 SRAM is not flush with the south edge
   FAIL macros: lane 6 SRAM is not west of lane 5
   FAIL keep-outs: channel of 3.92 um beside u_lane[2].u_mac.u_ram.u_macro
   FAIL pins: ref_i[0] is on south, not north
   FAIL layers: 1 signal shapes above M7
   FAIL scan: 0 chains hold 0 of 0 scan flops
   check_floorplan: 19 faults

The flow's own stops were each tripped once on a copy of this placement:
a misspelt synchronizer name in the constraints ("the constraints read with
warnings"), the reset bounds taken out ("2 unconstrained endpoints"), a lane
SRAM turned by 90 degrees ("turned to R90") and one cell's VDD pin cut
("1 supply pins not on their supply net"). Each ended the run with exit 1.

5. Not checked
==============

The clock tree, timing repair, routing, parasitic extraction and the drop
analysis have not run. The scan shift mode is timed only by the early
sign-off's constraint checks, and the threshold mix after placement was not
counted.
