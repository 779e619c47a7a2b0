=================================================================
signoff-10: release 2.0 signed off four ways from a clean clone
=================================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 9614c6e, with build/ a link to an empty folder: the release 2.0 RTL,
synthesis to GDS at 833 ps with the reference port's SLVT window and the
ICGx8DC SRAM gate copies of run window-01, the Vt recovery, and sign-off of
``otdr_1200`` and ``otdr_1200_vt`` against the 1.2 GHz limits and of
``otdr`` and ``otdr_vt`` against the 1.0 GHz limits, each with the own
checks. On 8 threads the layout took 4.6 minutes, the recovery 0.4 minutes
and the four sign-off runs with the own checks 113 minutes, 118.6 minutes
in all. The layout's DEF
equals that of run window-01 byte for byte. Figures through the SRAMs rest
on their typical-only views and are estimates.

1. Verdicts
===========

Every configuration gave SIGNOFF PASS, and every step of ``make signoff``
passed, the own checks of both databases and the floorplan check among
them. Each configuration caught its nine planted faults, the SRAM clock
lead's included, which runs signoff-08 and signoff-09 could not show.

================  =======  =========  ==========  ============================
Configuration     Limits   Database   Verdict     Not applicable
================  =======  =========  ==========  ============================
otdr_1200         1.2 GHz  closed     PASS, 29    frozen, antenna, rebuilt,
                                                  levels, record
otdr_1200_vt      1.2 GHz  recovered  PASS, 30    antenna, rebuilt, levels,
                                                  record
otdr              1.0 GHz  closed     PASS, 29    as otdr_1200
otdr_vt           1.0 GHz  recovered  PASS, 30       as otdr_1200_vt
================  =======  =========  ==========  ============================

The record item is not applicable in a ``--record`` run, which writes the
figures to runs/signoff.csv instead of comparing them. ASAP7 has no
antenna rules, and the macro has no hardened block inside.

2. Figures
==========

The figures of the four runs are listed below. Setup and hold are sign-off's
worst slacks in ps, the power is taken at TT over the workload.

===========================================  ============  ============  ============  ============
Figure                                       otdr_1200     otdr_1200_vt  otdr          otdr_vt
===========================================  ============  ============  ============  ============
Setup at SS, func (ps)                       +8.7          +9.6          +175.8        +176.6
Hold at FF, func (ps)                        +2.4          +2.7          +2.4          +2.7
Hold at SS and TT, func (ps)                 +14.7, +6.8   +16.0, +7.4   +14.7, +6.8   +16.0, +7.4
Setup at SS, shift (ps)                      +588.4        +588.4        +755.4        +755.4
Power on the workload (mW)                   108.8         108.3         91.0          90.5
SRAMs in that power (mW)                     73.3          73.3          61.3          61.3
TT leakage (mW)                              1.405         1.356         1.405         1.356
Static drop as sign-off counts, VDD          1.366%        1.366%        1.143%        1.143%
Own drop, SRAMs as specified, VDD / VSS      1.00% / 0.83% 1.00% / 0.83% not run       not run
SLVT and RVT share of 78,401 cells           9.5%, 80.0%   5.2%, 91.8%   as closed     as recovered
Mean clk arrival at SS, skew (ps)            239.9, 34.8   239.8, 34.8   239.9, 34.8   239.8, 34.8
Wire length (um), router violations          368,119, 0    368,119, 0    368,119, 0    368,119, 0
===========================================  ============  ============  ============  ============

The worst hold at FF is on the reference port in every configuration
(``ref_i[3]`` on the closed macro). The worst setup at SS is on the
reference port on the closed macro (``ref_q[4]``) and inside the canceller
on the recovered one (``u_nec.prod_qq`` to ``u_nec.acc_i``, +9.6 ps), where
the reference port keeps +10.1 ps. The paths are in
`signoff-10/otdr_1200 <signoff-10/otdr_1200>`_ and
`signoff-10/otdr_1200_vt <signoff-10/otdr_1200_vt>`_. The own drop check
runs with the SRAMs at the 1.2 GHz grade's 3.6 and 4.8 mW, the higher of
the two grades. The Vt recovery swapped 9,204 of 13,839 LVT and SLVT cells
to RVT and kept setup and hold at least as they were.

The SRAM clock lead at FF, by the own check on sign-off's parasitics, was
53.0 ps (received bins), 55.1, 54.4, 58.2, 55.3, 54.2, 59.2, 45.5 and
69.9 ps (lanes 0 to 7) and 58.9 ps (range sum) on both databases. The scan
shift simulation passed on all eight chains at three ``ring_clk`` skews,
and the four-state check found 1,635 reset registers and every control
output known after reset.

The clock report of the ECO stage gave these figures at SS against the
targets of the specification, section 11.5
(`signoff-10/clock_6_eco.txt <signoff-10/clock_6_eco.txt>`_).

==========================================  ==========  ==========  ========
Figure                                      signoff-09  signoff-10  Target
==========================================  ==========  ==========  ========
Mean clk insertion                          239.4       238.0       250
Skew                                        35.1        36.2        20
Both spreads at the reference port          82.8        81.8        76
Unshared part of a register pair            216.2       214.6       150
SRAM clock lead at FF, least                33.7        45.5        40
==========================================  ==========  ==========  ========

Global routing ended 39 tracks over on 37 gcell edges, each with free
tracks left, and detailed routing with no violation.

3. Not done
===========

The skew, the reference-port spreads and the unshared part stay over their
targets, and the global-route overflow is not zero. The reference port's
hold at FF keeps +2.4 ps, where the flow read about 4 ps more.
