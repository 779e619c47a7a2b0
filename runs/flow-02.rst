=====================================
flow-02: clock trees and timing repair
=====================================

This run built the clock trees on the placement of flow-01, hung the SRAM
clocks on an early branch, and repaired setup and hold at SS and FF with
both corners loaded. It decided how the SRAMs are clocked. Wires are still
estimated from the placement; nothing is routed.

1. Trees
========

The core clock tree reaches 13,623 sinks through 697 buffers in 7 to 9
levels, with a latency of 384 to 404 ps at the tree builder's estimate and a
largest register slew of 45 ps. The ring clock's tree has 23 buffers, a
latency of 212 to 223 ps and a skew of 11 ps:

::

   [INFO CTS-0901]  Latency 384.4 - 404.2 ps, skew 19.9 ps, largest slew at a register 44.9 ps, wire 19602 um
   [INFO CTS-0901]  Latency 212.0 - 223.1 ps, skew 11.1 ps, largest slew at a register 31.4 ps, wire 383 um

2. SRAM clock branch
====================

Every SRAM sits behind its unit's clock gate. The SRAM clock pins were taken
off the clock nets before the tree was built and connected again after it.
Four ways of connecting them were tried in turn; the lead is the SRAM clock's
arrival ahead of the mean arrival at the flops.

=====  ==============================================  ===============  ===============  ============
Try    SRAM clock taken from                           Lead at FF (ps)  Lead at SS (ps)  Hold buffers
=====  ==============================================  ===============  ===============  ============
1      the gate's output net, beside the unit's tree   -90 to 1         -177 to 29       4,987
2      a BUFx4 beside the gate                         -59 to -10       -90 to -35       4,987
3      an ICGx1 copy of the gate, one level higher     -75 to -6        -213 to -49      7,730
4      an ICGx4 copy of the gate, two levels higher    23 to 82         34 to 150        3,159
=====  ==============================================  ===============  ===============  ============

In the first try the unit's ICGx1 gate drove the two SRAM clock pins (50 fF)
at the end of a long wire, and its delay rose to 158 ps at FF, which delayed
the unit's whole tree and left a worst hold slack of -490 ps before repair.
A buffer took the load off the gate but still clocked the SRAM after the
flops. The copy of the gate in the third try was too weak for the same
50 fF (317 ps of slew, 155 ps of delay). The fourth, kept, places an ICGx4
copy of the unit's gate beside each SRAM, with the same enable and scan
enable, clocked two buffer levels higher in the main tree. Before hold repair
no SRAM input missed hold any longer (658 scan inputs and 139 data inputs
did), against 736 SRAM inputs in the first try. The received-bin SRAM leads
by only 23 ps at FF, below the 40 ps that the plan asks, and its inputs are
held by hold cells.

3. Repair
=========

After setup and hold repair at both corners, the figures are as follows.

==========================================  ===========  ===========
Figure                                      flow-01      flow-02
==========================================  ===========  ===========
WNS at SS (ps)                              -18.2        0.0
TNS at SS (ps)                              -178.3       0.0
Worst hold slack at FF (ps)                 -11.6 ideal  5.1
Hold buffers                                0            3,159
Cells (taps and macros aside)               62,779       66,504
Cell and macro area (um2)                   13,157       13,563
Utilization                                 52.9%        55%
SLVT / LVT / RVT share of cells                          4.7% / 13.9% / 81.4%
==========================================  ===========  ===========

Setup was repaired with a 10 ps margin and hold with a 5 ps margin. Most hold
cells sit on scan paths between flops of different clock gates, whose trees
arrive up to 80 ps apart; those paths are timed at 1 GHz in the flow and must
also hold in the shift mode.

4. Not checked
==============

The equivalence of this netlist, which holds the copied clock gates, is not
part of the CI run. No routing or extraction has run, so the slack rests on
estimated wires, and the port budgets were not judged against the clock
tree by sign-off. The shift mode's timing and the clock checks (slew at
typical, port-register skew) were not run.
