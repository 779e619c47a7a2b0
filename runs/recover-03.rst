=====================================================================
recover-03: release 2.1's flow on the mended ring node (mend1, mend2)
=====================================================================

Run recover-03 built the layout of commit ed1f455, whose ring node no
longer changes the core's configuration at a ring reset's assertion
(Interface document, sections 7.3 and 7.4), with the flow of release
2.1's candidate (commit 5e6cb59), and judged it with sign-off's own checks
on the trial's files at 833 ps (``signoff run signoff/otdr_1200.toml
--only timing`` and ``--only power`` on the closed macro), not a sign-off
run. Trial mend1 is that layout, at the flow's 8 threads. Trial mend2 ran
the ECO stage of mend1 again with the window step of commit 9f247e0. The
Vt recovery, the own checks, routing, DRC and LVS were not run on either.
Figures through the SRAMs rest on their typical-only views and are
estimates.

1. A new layout
===============

The mend adds three flops (the ring reset's synchronizer and the flop that
finds its fall) and takes the reset off the 25 configuration registers.
Synthesis gives 62,058 cells with 16,885 registers, against 62,119 and
16,882 for commit 5e6cb59, and names its combinational cells anew, so
placement, the clock tree and every repair differ. A rebuild of commit
5e6cb59's flow on this machine gave the ECO stage's clock report of run
signoff-14 line for line, so the differences below come from the RTL.

The tree builder gave the new placement a tree one level deeper in part:
path depths of 7 to 9 buffers and gates against 7 to 8, 64 registers at
depth 9 and 7,738 at depth 8 against none and 5,379, and a largest slew at
a register of 45.5 ps against 37.4 ps. The root buffer, moved 8 um inside
the core, was legalized to (15, 75) um, 10 um above the clock pin's row,
where signoff-14's stood at (9, 66) um, and the first branch of ``clk``
came 5.5 ps later (39.4 against 33.9 ps). The tree draws less power.

2. Result
=========

==================================================  ===========================  ===========================  ===========================  ======================
Figure                                              2.0 (signoff-10)             signoff-14                   mend1 / mend2                Target
==================================================  ===========================  ===========================  ===========================  ======================
Clock mean, skew, both spreads, unshared part (SS)  238.0, 36.2, 81.8, 214.6 ps  228.5, 20.1, 77.7, 204.4 ps  248.4, 26.8, 80.1, 222.6 ps  none worse, missed
Hold spread at the reference port at FF             22.0 ps                      20.5 ps                      25.0 ps                      reported
Power at TT, 833 ps, closed                         108.8 mW                     104.29 mW                    102.25 mW (mend1)            recovered at most 104.0
Setup at SS, closed                                 +8.7 ps                      +8.6 ps                      +3.65 / +5.39 ps             at least +5.0
Reference port hold at FF, closed                   +2.4 ps                      +7.4 ps                      +5.85 / +6.00 ps             at least +2.4
Hold at FF, every other end, closed                 +12.9 ps                     +12.9 ps                     +12.9 / +12.9 ps             at least +5.0
Global-route overflow before detailed routing       39 tracks                    0                            0                            0
==================================================  ===========================  ===========================  ===========================  ======================

- mend1's worst setup end is ``ref_valid`` (+3.65 ps at SS, +7.3 ps of
  hold at FF); the port's other 16 ends read +7.4 to +9.5 ps of setup. Its
  path holds the AND of its register's synchronous reset, which the
  window step did not size, and its hold buffers left the step at a flow
  margin of -0.9 ps. Sign-off read the port's setup 4.8 to 7.1 ps below
  the flow and its hold 0.2 ps below to 0.8 ps above, inside the offsets
  that the step assumes but for two ends.
- Twelve rounds of the buffer sizing in place of four, on mend1's routed
  database, took ``ref_valid``'s flow margin from -0.9 to -0.6 ps only,
  and were not kept.
- mend2 lets the step also resize a simple gate on a port's path among the
  SLVT sizes of its function. ``ref_valid`` then reads +5.39 ps of setup
  and +6.6 ps of hold, the port's worst hold is +6.0 ps (``ref_i[1]``),
  and the flow reads it at +12.7 and +5.7 ps. The tree and global routing
  are those of mend1.
- Power by class, mend1 closed: SRAM Liberty 33.75, flops 17.17,
  combinational 7.51, tree 6.22, gates 0.40 mW (signoff-14: 33.75, 17.77,
  8.28, 6.88, 0.41), and the specified SRAM power 37.20 mW. Leakage at TT
  1.366 mW.

3. What follows
===============

The gate sizing is committed (9f247e0), and the record run of that commit
decides the rest (run signoff-15). The clock mean and the unshared part of
a register pair miss release 2.1's target of "none worse than release
2.0" on this layout, by 10.4 and 8.0 ps. No change to the tree was made
for them in this run.
