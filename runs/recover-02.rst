===========================================================
recover-02: the third attempt at the clock mean (trial ck5)
===========================================================

Run recover-02 is one trial, ck5, on the placed database of run
signoff-13 (commit 3cb35da): the clock-tree, routing, detailed-routing and
ECO stages ran again at 4 threads with two changes, and the recovery stage
after them. Each database was judged with sign-off's own checks on a
configuration of the trial's files at 833 ps (``signoff run ... --only
slack,power,ir`` on the closed macro, ``--only slack,power`` on the
recovered one), not a sign-off run, and with the own SRAM clock-lead,
drop and power-table checks on sign-off's parasitics and power. Figures
through the SRAMs rest on their typical-only views and are estimates.
The thread count of the flow is 8, so the record run of the flow repeats
the trial and does not copy it.

1. Why this attempt
===================

Trial ck1 of run recover-01 (ICGx3 bank gates) met every clock figure of
release 2.0 and missed only the reference port's setup at sign-off
(+0.3 ps against the 5.0 ps target), since the ECO stage's window step
aimed at offsets measured on the ICGx2 tree. Sign-off's slack table of ck1
gives those offsets for the ICGx3 tree on each of the port's 17 ends: it
read setup 1.5 to 7.0 ps below the flow and hold 0.2 ps below to 2.3 ps
above it, where on the ICGx2 tree it read setup 6.4 to 7.7 ps above and
hold 2.3 to 2.9 ps below (run signoff-11). The window itself was wide
enough: sign-off's setup and hold on each end of ck1 added up to 14.2 to
20.5 ps, against the 7.4 ps that the targets need.

Trial ck5 is ck1's tree with the window step set to those offsets:

- ``CTS_BANK_GATE`` ICGx3_ASAP7_75t_SL (was ICGx2), the root buffer kept
  8 um inside the core as in run signoff-13;
- ``REF_SETUP_BIAS`` -6 (was +6) and ``REF_HOLD_BIAS`` 0.2 (was 3): the
  window step aims at sign-off's setup as the flow's less 6 ps and at
  sign-off's hold as the flow's less 0.2 ps, the worst offsets of ck1
  but for two ends at 6.8 and 7.0 ps.

2. Result
=========

====================================================  ===========================  ===========================  =======================
Figure                                                2.0 (signoff-10)             ck5                          Target
====================================================  ===========================  ===========================  =======================
Clock mean, skew, both spreads, unshared part (SS)    238.0, 36.2, 81.8, 214.6 ps  228.5, 20.1, 77.7, 204.4 ps  none worse, met
Hold spread at the reference port at FF               22.0 ps                      20.5 ps                      reported
Power at TT, 833 ps, closed / recovered               108.8 / 108.3 mW             104.29 / 103.58 mW           recovered at most 104.0
Setup at SS, closed / recovered                       +8.7 / +9.6 ps               +8.6 / +9.7 ps               at least +5.0
Reference port hold at FF, closed / recovered         +2.4 / +2.7 ps               +7.4 / +7.3 ps               at least +2.4
Hold at FF, every other end, closed / recovered       +12.9 ps                     +12.9 / +12.2 ps             at least +5.0
Global-route overflow before detailed routing         39 tracks                    0                            0
Drop as sign-off counts it, VDD / VSS                 1.366%, the worse rail       1.199% / 1.218%              at most 2%
Own drop at the specified SRAM power, VDD / VSS       1.00% / 0.83%                1.38% / 1.53%                at most 2%
SRAM clock lead at FF, least (sign-off's parasitics)  45.5 ps                      46.0 ps                      at least 40
====================================================  ===========================  ===========================  =======================

Clock figures from the ECO stage's clock report; slacks, power and
sign-off's drop from the trial's ``signoff run --only``; the own checks
from ``make port-clock``, ``make ir-macro-power`` and ``make power-table``
with ``CHECK_BUILD`` and ``CHECK_PARASITICS`` set to the trial's folders.

- The worst setup end is the reference port's (``ref_q[2]``, +8.6 ps);
  the worst of the others is +25.8 ps closed and +13.2 ps recovered.
- On the port's 17 ends, sign-off read setup 2.0 to 5.8 ps below the flow
  and hold 0.2 to 1.8 ps above it, inside the offsets that the window step
  assumed; the flow ended at +12.5 to +18.1 ps of setup and +6.6 to
  +10.1 ps of hold, sign-off at +8.6 to +15.1 and +7.4 to +11.1 ps.
- Power by class, closed: SRAM Liberty 33.75, flops 17.77, combinational
  8.28, tree 6.88, gates 0.41 mW, and the specified SRAM power 37.20 mW.
  The tree takes 0.82 mW more than run signoff-13's (6.06 mW); the
  recovered macro stays 0.42 mW under the target. Leakage at TT 1.454 mW
  closed and 1.389 mW recovered in sign-off's power table.
- The recovery swapped 9,519 of 14,126 LVT and SLVT cells to RVT: SLVT
  6.6% and RVT 91.7% of 70,897 cells (closed 12.8% and 78.2%).
- The ECO stage met its timing and electrical checks (flow setup +12.5 ps,
  hold +6.5 ps), and detailed routing ended with no violations. Sign-off's
  routing, DRC and LVS checks were not run on the trial.

3. What follows
===============

The two settings are committed with this run. The clock mean, the last
target of release 2.1 that was missed, is met in the trial; the record
run of the committed flow decides it.
