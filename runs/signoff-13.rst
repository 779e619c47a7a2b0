==============================================================
signoff-13: record run of release 2.1's candidate, four ways
==============================================================

This run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from
a fresh clone of commit 3cb35da, with build/ a link to an empty folder:
release 2.1's RTL (specification section 12.2), synthesis to GDS at 833 ps
with the flow of section 12.3 (the reference port's finer window step, the
root buffer kept 8 um inside the core), the Vt recovery, and sign-off of
``otdr_1200`` and ``otdr_1200_vt`` against the 1.2 GHz limits and of
``otdr`` and ``otdr_vt`` against the 1.0 GHz limits, each with the own
checks. On 8 layout threads and 12 sign-off cores the layout took 10.6
minutes and the Vt recovery 2.9 minutes; the four sign-off runs with the
own checks took 164 minutes, 177.5 minutes in all, beside
layout trials on 3 to 4 threads. The closed database's DEF equals that of
trial ck3 of run recover-01 byte for byte. ``make handoff`` then ran in the
same clone (section 3). The run wrote its figures to runs/signoff.csv. Figures through
the SRAMs rest on their typical-only views and are estimates.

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
``u_in_stage.frame_start`` stuck at 1, and 102, ``u_ref_fifo.push`` stuck
at 1 in an entry gate's enable), gatesim 24 of 24.

Every step of ``make signoff`` passed: the layout verdict (global routing
within capacity, the ECO stage's timing and electrical checks met), the own
checks of both databases and the floorplan check against release 2.0's
outline, macros and 119 pins. Each configuration caught its nine planted
faults.

2. Figures
==========

Setup and hold are sign-off's worst slacks in ps, power is taken at TT
over the workload.

===========================================  ============  ============  ============  ============
Figure                                       otdr_1200     otdr_1200_vt  otdr          otdr_vt
===========================================  ============  ============  ============  ============
Setup at SS, func (ps)                       +6.8          +5.5          +173.8        +165.0
Hold at FF, func (ps)                        +3.7          +3.8          +3.7          +3.8
Hold at SS and TT, func (ps)                 +21.2, +9.2   +22.0, +9.2   +21.2, +9.2   +22.0, +9.2
Setup at SS, shift (ps)                      +592.3        +592.3        +759.3        +759.3
Power on the workload (mW)                   103.48        102.69        86.52         85.85
SRAMs in that power (mW)                     70.94         70.94         59.36         59.36
TT leakage (mW)                              1.451         1.377         1.451         1.377
Static drop as sign-off counts, VDD / VSS    1.199/1.424%  1.199/1.422%  1.004/1.188%  1.004/1.187%
Own drop, SRAMs as specified, VDD / VSS      1.14%/1.59%   1.14%/1.59%   not run       not run
SLVT and RVT share of 71,492 cells           13.2%, 76.4%  6.1%, 91.4%   as closed     as recovered
Mean clk arrival at SS, skew (ps)            244.2, 24.9   244.2, 24.6   244.2, 24.9   244.2, 24.6
Wire length (um), router violations          340,681, 0    340,681, 0    340,681, 0    340,681, 0
===========================================  ============  ============  ============  ============

At 833 ps the worst hold at FF is on the reference port in both databases
(``ref_valid``, +3.7 and +3.8 ps); every other end keeps +12.9 ps (closed)
and +12.5 ps (recovered). The reference port's worst setup at SS is +6.8
ps (closed) and +7.7 ps (recovered, ``ref_q[6]``). The worst setup of the
recovered macro, +5.5 ps, lies in an FFT twiddle product
(``u_fft.g_stage[6].g_twiddle.op_coef[3][10]`` to ``prod_sum[3][14]``),
the closed macro's worst away from the port, +24.5 ps, on the result
stream. The paths are in `signoff-13/otdr_1200 <signoff-13/otdr_1200>`_
and `signoff-13/otdr_1200_vt <signoff-13/otdr_1200_vt>`_, the power by
unit and class in `power_table_otdr_1200.txt
<signoff-13/power_table_otdr_1200.txt>`_ and `power_table_otdr_1200_vt.txt
<signoff-13/power_table_otdr_1200_vt.txt>`_.

The SRAM clock lead at FF, by the own check on sign-off's parasitics of
the closed macro, was 41.9 ps at least (the received-bin SRAM's read
clock) and 60.9 ps at the range sum. The scan shift simulation passed on
all eight chains, the four-state check found all 1,701 registers with a reset
and every control output known after reset, and the 1,090 spare cells
stand in 63 clusters. The own drop check, with the SRAMs at the 1.2 GHz
grade's 3.6 and 4.8 mW, read 1.143% on VDD and 1.586% on VSS (closed) and
1.141% and 1.586% (recovered).

The clock report of the ECO stage
(`signoff-13/clock_6_eco.txt <signoff-13/clock_6_eco.txt>`_) gave these
figures at SS against release 2.0's (run signoff-10):

==========================================  ==========  ==========
Figure                                      signoff-10  signoff-13
==========================================  ==========  ==========
Mean clk insertion                          238.0       242.3
Skew                                        36.2        24.8
Both spreads at the reference port          81.8        81.2
Unshared part of a register pair            214.6       212.9
Hold spread at the reference port, FF       22.0        23.2
==========================================  ==========  ==========

Global routing ended with no overflow, and detailed routing with no
violation.

3. Hand-off
===========

``make handoff`` in the same clone, with flow/handoff_sdc.tcl and
flow/handoff.mk of commit 5565d2e, from the recovered database, passed
its 37 view checks in 4 min 24 s, and ``make check-views-bad`` caught 16
of 16 damaged views in 16 min 54 s. The first hand-off, before commit
5565d2e, failed the two 1.2 GHz SDC checks: 94 hold budgets lay 1.1 to
1.2 ps off sign-off's at SS, because the hand-off session took another
register nearest the mean than sign-off did, whose early arrival differs
by 1.2 ps. The standalone constraints now take the register from the
grade's sign-off record, and the checks passed (226 port checks within
1 ps in each grade and mode). ``make footprint-changes`` wrote
tests/cases/footprint/release_2.0_changes.txt unchanged: the abstract
equals release 2.0's. The views' clock arrivals from the bare clock pins
are, for ``clk``, 223.1 ps mean at SS (205.1 early, 241.0 late), 174.9 at
TT and 148.9 at FF, and for ``ring_clk`` 103.5, 80.7 and 68.6 ps.

4. Not done
===========

The clock mean at SS stays 4.3 ps over release 2.0's (signoff/pending,
``clock-mean``; run recover-01). No release run has been made of this
candidate.
