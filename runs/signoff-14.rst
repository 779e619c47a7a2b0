==============================================================
signoff-14: record run of release 2.1's candidate, four ways
==============================================================

This run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from
a fresh clone of commit 77ce70e, with build/ a link to an empty folder:
release 2.1's RTL (specification section 12.2), synthesis to GDS at 833 ps
with the flow of section 12.3 (the ICGx3 bank gates and the window step's
offsets for that tree, run recover-02), the Vt recovery, and sign-off of
``otdr_1200`` and ``otdr_1200_vt`` against the 1.2 GHz limits and of
``otdr`` and ``otdr_vt`` against the 1.0 GHz limits, each with the own
checks. It started at 08:19 UTC and took 184.5 minutes on 8 layout
threads and 12 sign-off cores, beside the CI run of the same commit for
its first 35 minutes. The closed database's DEF equals that of trial ck5
of run recover-02 byte for byte, and so does the recovered one's. ``make
handoff`` then ran in the same clone (section 3). The run wrote its
figures to runs/signoff.csv. Figures through the SRAMs rest on their
typical-only views and are estimates.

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
faults. The layout took 8.7 minutes, the Vt recovery 1.0 minute, and the
four sign-off runs with the own checks 174.8 minutes.

2. Figures
==========

Setup and hold are sign-off's worst slacks in ps, power is taken at TT
over the workload.

===========================================  ============  ============  ============  ============
Figure                                       otdr_1200     otdr_1200_vt  otdr          otdr_vt
===========================================  ============  ============  ============  ============
Setup at SS, func (ps)                       +8.6          +9.7          +175.6        +176.7
Hold at FF, func (ps)                        +7.4          +7.3          +7.4          +7.3
Hold at SS and TT, func (ps)                 +23.0, +12.3  +24.0, +12.1  +23.0, +12.3  +24.0, +12.1
Setup at SS, shift (ps)                      +597.9        +597.9        +764.9        +764.9
Power on the workload (mW)                   104.29        103.58        87.19         86.59
SRAMs in that power (mW)                     70.95         70.95         59.36         59.36
TT leakage (mW)                              1.454         1.389         1.454         1.389
Static drop as sign-off counts, VDD / VSS    1.199/1.218%  1.199/1.218%  1.004/1.016%  1.004/1.016%
Own drop, SRAMs as specified, VDD / VSS      1.38%/1.53%   1.38%/1.53%   not run       not run
SLVT and RVT share of 71,856 cells           12.7%, 77.4%  6.6%, 90.6%   as closed     as recovered
Mean clk arrival at SS, skew (ps)            231.0, 18.7   230.9, 18.6   231.0, 18.7   230.9, 18.6
Wire length (um), router violations          341,678, 0    341,678, 0    341,678, 0    341,678, 0
===========================================  ============  ============  ============  ============

At 833 ps the worst hold at FF is on the reference port in both databases
(``ref_q[1]``, +7.4 and +7.3 ps); every other end keeps +12.9 ps (closed)
and +12.2 ps (recovered). The worst setup at SS is on the reference port
too (``ref_q[2]``, +8.6 ps closed, +9.7 ps recovered); away from the port
it is +25.8 ps (closed, on the result stream) and +13.2 ps (recovered, in
the FFT, ``u_fft.stream_im[5][9]``). The paths are in `signoff-14/otdr_1200
<signoff-14/otdr_1200>`_ and `signoff-14/otdr_1200_vt
<signoff-14/otdr_1200_vt>`_, the power by unit and class in
`power_table_otdr_1200.txt <signoff-14/power_table_otdr_1200.txt>`_ and
`power_table_otdr_1200_vt.txt <signoff-14/power_table_otdr_1200_vt.txt>`_.

On the 17 ends of the reference port sign-off read +8.6 to +15.1 ps of
setup at SS and +7.4 to +11.1 ps of hold at FF on the closed macro, the
same as trial ck5.

The SRAM clock lead at FF, by the own check on sign-off's parasitics of
the closed macro, was 46.0 ps at least (lane 4's write clock) and 63.8 ps
at most (the received-bin SRAM's write clock). The scan shift simulation
passed on all eight chains, the four-state check found all 1,701
registers with a reset and every control output known after reset, and
the 1,074 spare cells stand in 62 clusters. The own drop check, with the
SRAMs at the 1.2 GHz grade's 3.6 and 4.8 mW, read 1.380% on VDD and
1.529% on VSS (closed) and 1.379% and 1.529% (recovered).

The clock report of the ECO stage
(`signoff-14/clock_6_eco.txt <signoff-14/clock_6_eco.txt>`_, written by
scripts/clock_report.tcl in the ECO stage) gave these
figures at SS against release 2.0's (run signoff-10) and run signoff-13's:

==========================================  ==========  ==========  ==========
Figure                                      signoff-10  signoff-13  signoff-14
==========================================  ==========  ==========  ==========
Mean clk insertion                          238.0       242.3       228.5
Skew                                        36.2        24.8        20.1
Both spreads at the reference port          81.8        81.2        77.7
Unshared part of a register pair            214.6       212.9       204.4
Hold spread at the reference port, FF       22.0        23.2        20.5
==========================================  ==========  ==========  ==========

Global routing ended with no overflow, and detailed routing with no
violation.

3. Hand-off
===========

``make handoff`` in the same clone, from the recovered database, passed its
37 view checks in 4 min 1 s, and ``make check-views-bad`` caught 16 of 16
damaged views in 14 min 24 s. ``make footprint-changes`` wrote
tests/cases/footprint/release_2.0_changes.txt unchanged: the abstract
equals release 2.0's. The views' clock arrivals from the bare clock pins
are, for ``clk``, 213.9 ps mean at SS (197.5 early, 230.4 late), 165.8 at
TT and 140.1 at FF, and for ``ring_clk`` 104.0, 81.1 and 68.9 ps.

4. Not done
===========

No release run has been made of this candidate. The open items of release
2.1 (mutants 29 of 30, FFT operand isolation, the own drop on VSS, the
window offsets that follow the tree) are listed in the README.
