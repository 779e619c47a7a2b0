===================================================================
recover-01: the reference port's finer step, bank gates, root inset
===================================================================

Run recover-01 is four trials on the routed database of commit 5be87c9's
flow, each judged with sign-off's own checks on a configuration of the
trial's files at 833 ps (``signoff run ... --only``), not a sign-off run.
The start is the 8-thread build in the working tree whose DEF equals that
of run signoff-12 byte for byte: trials rtune and rtune2 ran its ECO stage
again from its routed database, trials ck1 and ck3 its clock-tree stage
and the stages after it from its placed database. Figures through the
SRAMs rest on their typical-only views and are estimates.

1. Reference port
=================

The start reads, at sign-off, +1.1 ps of hold at FF (``ref_q[3]``) and
+8.5 ps of setup at SS on the port (run signoff-12). In the flow the same
17 ends read 1.6 to 9.4 ps of setup and 3.4 to 10.5 ps of hold, so
sign-off reads setup 6.4 to 7.7 ps above the flow and hold 2.3 to 2.9 ps
below it. A probe resized each buffer on three ports' paths among the SLVT
and other buffers: on ``ref_q[3]`` the input buffer as BUFx3, BUFx4f,
BUFx5 and BUFx4 gave +11.2/+2.7, +10.2/+3.1, +7.4/+5.2 and +4.5/+7.0 ps of
setup and hold in the flow, against +9.5/+3.4 as BUFx2, steps of 0.5 to
4 ps of hold where a whole BUFx2 moves about 7.

=======  ==========================================  =================  =================  =========================
Trial    ECO stage                                   Port hold, FF      Port setup, SS     Other ends (hold / setup)
=======  ==========================================  =================  =================  =========================
start    window step of commit 5be87c9               +1.1 ps            +8.5 ps            +12.9 / +25.8 ps
rtune    buffers resized once, before routing        +3.8 ps            +4.1 ps            +12.9 / +25.8 ps
rtune2   resized again on the repaired routes        +3.1 ps            +8.7 ps            +12.9 / +25.8 ps
=======  ==========================================  =================  =================  =========================

- rtune resized 23 buffers. Legalizing and routing them again moved two
  ports (``ref_i[5]``, ``ref_i[6]``) by about 3.5 ps of setup, to -0.9 and
  -1.2 ps in the flow, so the ECO stage failed its own timing check, and
  sign-off's setup on the port fell under the 5.0 ps target.
- rtune2 is commit ccc24d1: the margin also keeps the flow's own setup
  1 ps clear, and the stage extracts the repaired routes and sets the
  window once more on them. The first pass resized 25 buffers and added
  one BUFx2, the second resized 16; the stage ended at +2.6 ps of setup
  and +5.8 ps of hold in the flow. Sign-off's routing, DRC (56 of 280
  windows) and LVS checks passed on it.

2. Clock tree
=============

The ECO stage's clock report of the start reads a mean arrival of 238.7 ps
at SS, 26.7 ps of skew, 81.4 ps for both spreads at the reference port
and 215.4 ps of unshared part, against release 2.0's 238.0, 36.2, 81.8
and 214.6 ps.

=======  ==========================  ======  =====  =======  ========  ==========  ========  ========
Trial    Change                      Mean    Skew   Spreads  Unshared  Power       Port      Port
                                                                        (closed)    hold FF   setup SS
=======  ==========================  ======  =====  =======  ========  ==========  ========  ========
start    bank gates ICGx2            238.7   26.7   81.4     215.4     103.47 mW   +1.1      +8.5
ck1      bank gates ICGx3            225.6   19.0   77.1     204.4     104.36 mW   +11.8     +0.3
ck3      ICGx2, root inset 8 um      242.3   24.8   81.2     212.9     103.48 mW   +3.7      +6.8
ck4      ck3, tree BUFx8/BUFx12      218.6   21.4   75.6     193.5     104.24 mW   +6.1      +5.6
=======  ==========================  ======  =====  =======  ========  ==========  ========  ========

Clock figures in ps from the ECO stage's report, port slacks in ps from
sign-off's slack check; ck1 and ck3 have the finer window step of rtune2.

- ck1 met every clock figure of release 2.0, but its power rose by
  0.9 mW, and the reference port's window moved by about 12 ps against
  the flow's reading: the flow read the port at +6.0 to +9.8 ps of setup,
  sign-off at +0.3 ps (``ref_q[3]``). The flow's offsets of section 1 hold
  for the ICGx2 tree only. Not kept.
- ck3 is commit 3cb35da. The root buffer of ``clk`` stood 0.65 um inside
  the core's west edge in run signoff-12, where the own drop check at the
  specified SRAM power read 2.000% on VSS; kept 8 um inside, it read
  1.143% on VDD and 1.586% on VSS, and sign-off's drop 1.199% on VDD and
  1.424% on VSS (at ``sram_clock_tap_1``), against 1.738% on VSS before.
  The longer way from the pin to the root buffer adds 3.6 ps to the clock
  mean. Sign-off's slack check passed, every end but the port's at
  +12.9 ps of hold and +24.5 ps of setup.
- ck4 is ck3 with the tree built of BUFx8 and BUFx12 alone
  (``CTS_BUFFERS`` without BUFx4). Every clock figure beat release 2.0's,
  and sign-off's slack check passed with the port at +6.1 ps of hold and
  +5.6 ps of setup and every other end at +9.2 ps of hold. But the tree's
  power rose from 6.06 to 6.91 mW (104.24 mW closed), the lane 4 and 5
  SRAM clock pins lost their lead (30.8 ps at FF for lane 4's write clock
  in the ECO stage's report, against the 40 ps rule), and the own drop
  check at the specified SRAM power read 1.500% on VDD and 3.057% on VSS,
  over the 2% limit. Not kept.

The clock mean of the kept tree (ck3, run signoff-13) stays 4.3 ps over
release 2.0's. The two changes that lowered it broke the reference
window and the power (ck1), or the SRAM clock lead and the drop (ck4),
and the root inset that raised it is what keeps the drop under its limit.
No third attempt at the mean was made.
