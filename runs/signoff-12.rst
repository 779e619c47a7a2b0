================================================================
signoff-12: record run of commit bd35006, stopped at the Vt step
================================================================

Run signoff-12 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit bd35006 (release 2.1's RTL and the flow of run signoff-11
with commits e02bce0, 09691b2, 2f88a4e and 468be42), with build/ a link to
an empty folder, on 8 cores. The layout took 9.6 minutes and sign-off of
``otdr_1200`` 56 minutes, beside trials of 4 threads. The run was stopped
during the Vt recovery, after the own checks of the closed database had
failed, so that the fixes below could go into a record run of their own.
It wrote nothing to runs/signoff.csv. Figures through the SRAMs rest on
their typical-only views and are estimates.

The closed database's DEF equals that of the 8-thread trial build of
commit 5be87c9 in the working tree byte for byte.

1. Verdicts
===========

- ``otdr_1200`` (closed macro, 1.2 GHz limits): SIGNOFF PASS, 29 checks
  passed, frozen, antenna, rebuilt, levels and record not applicable. The
  nine planted faults were caught, the four-state check's two among them.
- Own checks of the closed database (``make checks``): FAIL. The drop at
  the specified SRAM power read 8.03 mV (1.147%) on VDD and 14.00 mV
  (2.000%) on VSS, against the 2% limit. The scan shift simulation (8
  chains), the four-state checks of registers and outputs, the Vt mix
  (SLVT 13.2%, RVT 76.4% of 71,476 cells), the SRAM clock lead (40.0 ps or
  more at FF) and the spare cells (1,107 in 64 clusters) passed.
- The floorplan check passed, against release 1.2's reference at that
  commit.
- ``otdr_1200_vt``, ``otdr`` and ``otdr_vt`` were not run.

2. Figures of the closed macro at 833 ps
========================================

==============================================  ==================
Figure                                          signoff-12
==============================================  ==================
Power on the workload at TT (power_mw)          103.47 mW
of it SRAM Liberty, flops, comb., tree, gates   33.75, 17.76, 8.29, 6.06, 0.41 mW
TT leakage                                      1.450 mW
Synthesized cells                               62,109
Cell area                                       11,736.9 um2
Wire length                                     340,630 um
Setup at SS, func (reference port)              +8.5 ps
Hold at FF, func (reference port)               +1.1 ps
Hold at SS, TT (func)                           +19.0, +6.5 ps
Setup at SS, shift                              +592.9 ps
Drop as sign-off counts it, VDD / VSS           1.199% / 1.738%
Clock mean, skew at SS (ECO stage's report)     238.7, 26.7 ps
Both spreads, unshared part (same report)       81.4, 215.4 ps
==============================================  ==================

Sign-off's worst drop on VSS lies at ``clkbuf_0_clk`` at (3.402, 78.3) um,
the root buffer of ``clk``, which the tree builder had placed by the clock
pin against the west edge of the core (x = 2.808 um). The M1 and M2 rails
are fed by the M9 straps' via stacks; the first VSS strap lies at 8.16 um,
so the rails under the buffer are fed from the east alone. In run
signoff-11 the same buffer stood at x = 12.42 um and the own check read
1.111% on VSS. The clock-tree step now keeps each root buffer that a clock
port drives 8 um inside the core (specification section 12.3).

The reference port's hold (+1.1 ps at FF, ``ref_q[3]``) is under release
2.1's +2.4 ps target, as in the slack check of commit 468be42. The finer
window step of the ECO stage (commit ccc24d1) came after this run.
