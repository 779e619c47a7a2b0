==================================================================================
signoff-17: record run of release 2.1's candidate after the tree trials, four ways
==================================================================================

This run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from
a fresh clone of commit bfbe732, with build/ a link to an empty folder. The
commit holds release 2.1's RTL with the mended ring node and the flow of
run signoff-15, whose clock-tree changes of run recover-04 were taken back
after run signoff-16, and adds the crossing reasons that name the
configuration copy at the end of a ring reset (text in the SDC, the
crossing entry and the specification). The run built synthesis to GDS at
833 ps, the Vt recovery, and sign-off of ``otdr_1200`` and
``otdr_1200_vt`` against the 1.2 GHz limits and of ``otdr`` and
``otdr_vt`` against the 1.0 GHz limits, each with the own checks. It
started at 03:01 UTC and took 175.9 minutes on 8 layout threads and 12
sign-off cores, beside the CI run of the same commit from its 4th to its
37th minute. The closed database's DEF equals that of run
signoff-15 byte for byte. ``make handoff`` then ran in the same clone
(section 3). The run wrote its figures to runs/signoff.csv. Figures
through the SRAMs rest on their typical-only views and are estimates.

1. Verdicts
===========

================  =======  =========  ==========  ============================
Configuration     Limits   Database   Verdict     Not applicable
================  =======  =========  ==========  ============================
otdr_1200         1.2 GHz  closed     PASS, 29    frozen, antenna, rebuilt,
                                                  levels, record
otdr_1200_vt      1.2 GHz  recovered  PASS, 30    antenna, rebuilt, levels,
                                                  record
otdr              1.0 GHz  closed     PASS, 29    as otdr_1200
otdr_vt           1.0 GHz  recovered  PASS, 30    as otdr_1200_vt
================  =======  =========  ==========  ============================

The record item is not applicable in a ``--record`` run, which writes the
figures to runs/signoff.csv instead of comparing them. Coverage read 100%
of lines and branches, the mutants 29 of 30 and 19 of 20 (survivors 15,
``u_in_stage.frame_start`` stuck at 1, and 101, ``u_ref_fifo.push`` stuck
at 1 in an entry gate's enable), and the gate-level simulation passed every
case from its four start states. The bench ran the 12 runs with the ring
reset scenarios in ``reset_ring`` and ``reset_both``.

Every step of ``make signoff`` passed: the layout verdict (global routing
within capacity, the ECO stage's timing and electrical checks met), the own
checks of both databases and the floorplan check against release 2.0's
outline, macros and 119 pins. Each configuration caught its nine planted
faults. The layout took 7.2 minutes, the Vt recovery 0.7 minutes, and the
four sign-off runs with the own checks 168.0 minutes. Every figure
below equals run signoff-15's, as do the worst paths, the power tables, the
ECO stage's clock report and the layout picture in signoff-17/.

2. Figures
==========

Setup and hold are sign-off's worst slacks in ps, power is taken at TT
over the workload.

===========================================  ============  ============  ============  ============
Figure                                       otdr_1200     otdr_1200_vt  otdr          otdr_vt
===========================================  ============  ============  ============  ============
Setup at SS, func (ps)                       +5.4          +5.4          +172.4        +172.4
Hold at FF, func (ps)                        +6.0          +5.9          +6.0          +5.9
Hold at SS and TT, func (ps)                 +20.1, +9.6   +20.1, +10.1  +20.1, +9.6   +20.1, +10.1
Setup at SS, shift (ps)                      +600.9        +600.9        +767.9        +767.9
Power on the workload (mW)                   102.25        102.14        85.48         85.39
SRAMs in that power (mW)                     70.95         70.95         59.36         59.36
TT leakage (mW)                              1.366         1.359         1.366         1.359
Static drop as sign-off counts, VDD / VSS    1.199/1.104%  1.199/1.104%  1.003/0.921%  1.003/0.921%
Own drop, SRAMs as specified, VDD / VSS      1.03%/1.46%   1.03%/1.46%   not run       not run
SLVT and RVT share of 70,526 cells           4.4%, 84.2%   3.8%, 90.2%   as closed     as recovered
Mean clk arrival at SS, skew (ps)            249.8, 26.7   249.8, 26.7   249.8, 26.7   249.8, 26.7
Wire length (um), router violations          330,102, 0    330,102, 0    330,102, 0    330,102, 0
===========================================  ============  ============  ============  ============

At 833 ps the worst setup at SS is on the reference port in both databases
(``ref_valid``, +5.4 ps), whose path holds the AND of its register's
synchronous reset, sized by the window step; away from the port it is
+26.3 ps (closed, on the result stream) and +12.1 ps (recovered, in the
block former, ``u_block_former.fft_re[14]``). The worst hold at FF is on
the reference port too (``ref_i[1]``, +6.0 and +5.9 ps); every other end
keeps +12.9 ps. On the port's 17 ends sign-off read +5.4 to +10.1 ps of
setup at SS and +6.0 to +7.7 ps of hold at FF on the closed macro. The
paths are in `signoff-17/otdr_1200 <signoff-17/otdr_1200>`_ and
`signoff-17/otdr_1200_vt <signoff-17/otdr_1200_vt>`_, the power by unit
and class in `power_table_otdr_1200.txt
<signoff-17/power_table_otdr_1200.txt>`_ and `power_table_otdr_1200_vt.txt
<signoff-17/power_table_otdr_1200_vt.txt>`_.

The SRAM clock lead at FF, by the own check on sign-off's parasitics of
the closed macro, was 40.1 ps at least (the received-bin SRAM's write
clock) and 68.5 ps at most (the range sum's). The scan shift simulation
passed on all eight chains, the four-state check found all 1,675
registers with a reset and every control output known after reset, and
the 1,127 spare cells stand in 65 clusters. The own drop check, with the
SRAMs at the 1.2 GHz grade's 3.6 and 4.8 mW, read 1.034% on VDD and
1.457% on VSS on both databases.

The clock report of the ECO stage
(`signoff-17/clock_6_eco.txt <signoff-17/clock_6_eco.txt>`_, written by
scripts/clock_report.tcl in the ECO stage) gave these figures at SS
against release 2.0's (run signoff-10) and run signoff-14's:

==========================================  ==========  ==========  ==========
Figure                                      signoff-10  signoff-16  signoff-17
==========================================  ==========  ==========  ==========
Mean clk insertion                          238.0       230.7       248.4
Skew                                        36.2        31.7        26.8
Both spreads at the reference port          81.8        71.4        80.1
Unshared part of a register pair            214.6       209.1       222.6
Hold spread at the reference port, FF       22.0        12.1        25.0
==========================================  ==========  ==========  ==========

The mean and the unshared part miss release 2.1's target of "none worse
than release 2.0" and stand in signoff/pending. Run recover-04 traces them
to the tree builder's first branch, placed 92 um east of the root buffer
past the west subtree. Its trials met them (run signoff-16), but with the
lane 4 SRAM's clock 38.5 ps ahead at FF and the own drop at 2.21% on VSS,
so that tree is not this run's. Global routing ended with no overflow, and
detailed routing with no violation.

3. Hand-off
===========

``make handoff`` in the same clone, from the recovered database, passed its
37 view checks. Its LEF, netlist and three Liberty views equal run
signoff-15's byte for byte. The GDS, the SPEF files and the standalone
constraints differ from signoff-15's as files and were not compared
further. ``make check-views-bad`` and ``make footprint-changes`` were not
run on these views. In run signoff-15 they caught 16 of 16 damaged views
and found the abstract equal to release 2.0's. The views' clock arrivals
from the bare clock pins are, for ``clk``, 228.3 ps mean at SS (210.7 early,
245.9 late), 179.1 at TT and 152.9 at FF, and for ``ring_clk`` 84.8, 66.1
and 56.3 ps.

4. Not done
===========

No release run has been made of this candidate. The open items of
release 2.1 are listed in the README.
