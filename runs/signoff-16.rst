========================================================================
signoff-16: record run of the clock-tree trial b9, stopped on two misses
========================================================================

This run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from
a fresh clone of commit a2663d8, with build/ a link to an empty folder: the
RTL of run signoff-15 with the clock-tree step of trial b9 of run
recover-04 (root buffer on the clock pin's row, first branch at the
median, the east subtree's top buffer at BUFx16f, the lane SRAM taps as
BUFx16f on a trunk buffer of their own, the bin buffer's taps on the root
net). It started at 02:04 UTC. The layout took 5.9 minutes, and the closed
database's DEF equals trial b9's byte for byte. It was stopped at 03:00
UTC in the sign-off of the recovered database, after the own checks of the
closed one had failed, so the recovered database and the 1.0 GHz
configurations were not judged. It wrote no figures to runs/signoff.csv.
Figures through the SRAMs rest on their typical-only views and are
estimates.

1. Verdicts and figures
=======================

``otdr_1200`` (closed macro, 1.2 GHz limits) gave SIGNOFF PASS, 29 checks
passed and 5 not applicable, with every item passed:

====================================================  ============  ============
Figure                                                signoff-15    signoff-16
====================================================  ============  ============
Setup at SS, func (ps)                                +5.4          +18.2
Hold at FF, func (ps)                                 +6.0          +6.9
Hold at FF, every end but the reference port's (ps)   +12.9         +9.3
Power on the workload at TT (mW)                      102.25        102.45
Tree power, sign-off's clock class (mW)               6.62          6.81
Sign-off's static drop, worst rail                    1.199%        1.972%
Placed cells, cell area (um2)                         70,526,       70,903,
                                                      11,647        11,679
Mean clk arrival at SS, skew, sign-off (ps)           249.8, 26.7   231.0, 31.8
====================================================  ============  ============

The ECO stage's clock report gave a clock mean of 230.7 ps at SS, skew
31.7 ps, both spreads at the reference port 71.4 ps and an unshared part
of 209.1 ps, every one under release 2.0's 238.0, 36.2, 81.8 and 214.6 ps.
Global routing ended with no overflow and detailed routing with no
violation.

The step ``checks`` failed on two own checks of the closed database:

::

   PORT CLOCK FAIL: SRAM clock lead on clk's mean flop arrival below 40.0 ps at FF: u_lane[4].u_mac.u_ram.u_macro/rclk 38.5 ps
   drop: mode specified, VSS 15.500 mV, 2.2143%
   FAIL drop: VSS 2.2143% over 2.0%

The own drop check's VDD figure was 1.37%. The scan shift simulation, the
four-state check, the Vt mix and the spares check passed, and so did the
floorplan check.

2. What followed
================

Run recover-04, section 4, gives the cause. The clock-tree changes were
taken back in commit bfbe732, and the record run of that commit is run
signoff-17.
