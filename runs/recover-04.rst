=========================================================================
recover-04: the clock tree's root, first branch and SRAM taps (b0 to b10)
=========================================================================

Run recover-04 built the layout of commit 02a78aa (the mended ring node of
run recover-03) with changes to the clock-tree step, to bring the clock
mean and the unshared part of a register pair back under release 2.0's
238.0 and 214.6 ps (specification, section 12). Trials c1 to c3 ran the
clock-tree stage alone on run signoff-15's placement and are judged by
that stage's clock report, whose figures are placement estimates. Trials
b0 to b10 are layouts through the ECO stage at the flow's 8 threads, each
on the same placement as signoff-15's,
judged by the ECO stage's clock report and, for b9 and b10, by the own
SRAM clock check on extracted wires and by ``signoff run
signoff/otdr_1200.toml --only timing`` on the closed macro. The Vt
recovery, DRC, LVS and the other sign-off steps were not run on any
trial. Figures through the SRAMs rest on their typical-only views and are
estimates.

1. Where the tree lost its time
===============================

Every register of ``clk`` passes the root buffer and one first branch,
which drives a west subtree (the FFT's unit gate, the block former, the
canceller and the input stage, 5,928 registers) and an east subtree (the
lanes, the reference FIFO, the range sum and the rest, 10,760 registers),
and the lane SRAMs' taps. On signoff-15's placement the tree builder
placed the root buffer at (15.1, 75.1) um, 10 um above the clock pin's row,
and the first branch at (106.2, 83.4) um, 92 um east of the root and 11 um
above the east subtree's top buffer at (141.0, 72.6) um. The trunk so ran
past the west subtree, whose top buffer stands at (44.5, 97.5) um, and its
wire came back 63 um, while the east subtree's path was 22 um longer than
the shortest. At the clock-tree stage the first branch's output came 17.3
ps later than on run signoff-14's placement, and the registers 24.7 ps
later on average (282.1 against 257.3 ps). The west subtree was the later
one (its registers at 284.7 to 288.6 ps on average, the east's at 278 to
281).

2. Trials
=========

The clock-tree-stage trials, on signoff-15's placement (mean, skew and
unshared part at SS, placement estimates):

=====  ===========================================================  =============================
Trial  Change                                                       Mean, skew, unshared (ps)
=====  ===========================================================  =============================
c0     none (signoff-15's flow)                                     282.1, 25.7, 245.7
c1     ``-max_skew`` 45 ps, as the builder's CTS-0911 suggests      latency 284.3 to 304.3, worse
c2     root buffer on the pin's row, 8 um inside the core           277.4, 25.8, 251.8
c3     c2 and the first branch at the median of root and subtrees   264.1, 43.8, 244.4
=====  ===========================================================  =============================

The root on the pin's row made the root's stage 10.8 ps faster, because
the clock port's driver is the top's weak cell, and moved the first branch
of the report (the root's output) earlier, so the unshared part grew. The
first branch at the median gives every subtree a shortest path from the
root, and the west subtree's registers then came 24 ps before the east's,
which sets the skew. The looser skew limit made the tree later and was
dropped.

The layouts, each judged at the ECO stage (mean, skew, both spreads at the
reference port, unshared part at SS; hold spread at the reference port at
FF; the least SRAM clock lead at FF in the clock report):

=====  ================================================================  ========================  ===========  =========  ========
Trial  Change from c3                                                    Clock figures (ps)        Hold spread  SRAM lead  Overflow
=====  ================================================================  ========================  ===========  =========  ========
b0     west top buffer sized to balance the subtrees' means (BUFx4)      237.3, 25.1, 76.9, 218.5  17.4         33.6       4
b1     bin buffer's gates tapped from the root net, no balancing         238.9, 34.5, 75.1, 218.4  13.0         n/a        0
b2     b0 and the bin buffer's gates tapped from the root net (30b50b6)  242.5, 21.6, 76.9, 219.1  18.0         n/a        0
b3     b2 and the east top buffer sized to the root buffer               238.2, 25.7, 78.0, 217.9  18.6         41.4       0
b4     b2 and the east top buffer and its six buffers sized              235.3, 29.6, 78.4, 217.7  20.4         39.3       0
b5     b4 unbalanced, taps placed at their net's pin nearest the SRAM    238.9, 33.9, 78.8, 219.5  10.8         45.0       0
b6     b3 unbalanced, taps as in b5                                      ECO stage stopped         n/a          n/a        0
b7     b3 unbalanced                                                     233.1, 25.7, 74.6, 209.6  16.1         36.3       0
b8     b7 and the lane taps on a trunk buffer of their own (BUFx8 taps)  229.4, 28.0, 71.8, 206.2  13.7         38.5       0
b9     b8 with BUFx16f taps                                              230.7, 31.7, 71.4, 209.1  12.1         40.1       0
b10    b8 with BUFx12 taps                                               228.3, 26.7, 71.4, 204.6  14.6         41.1       0
=====  ================================================================  ========================  ===========  =========  ========

- b0: balanced by the mean at placement estimates, the west subtree came
  5.5 ps after the east one at routing, and its block-former branch held
  the latest register (250.6 ps). The bin buffer's gates, 32 um from the
  first branch and so out of the tap's 30 um reach, tapped the east
  subtree's top net and led by 33.6 ps at FF. Global routing ended 4
  tracks over on vertical edges in the canceller at (12, 97) um, where
  the repair buffers of the clock-tree stage had changed, and the stage
  stopped; the trial was routed with the stop off to read its clock.
- b1 and b2: the bin buffer's gates on the root net led by 90 ps at FF.
  Without the east top buffer that they had upsized in b0, the east
  subtree was 5.7 ps later at its top (b2 is commit 30b50b6).
- b3 and b4: the builder's BUFx12 at the east subtree's top drives its
  eight children over the widest span. Sized to BUFx16f it took the east
  registers 7.4 ps earlier at the estimate, and the six below it 3.4 ps
  more, but the balanced west subtree (BUFx4) stayed the latest at
  routing, so the unshared part did not follow the mean.
- b5 and b6: the taps placed at the end of the first branch's net nearest
  their SRAMs put 16 tap inputs at the far end of the east subtree's wire
  and made the east registers 17.6 ps later at the estimate. b6's ECO
  stage stopped in the hold repair (RSZ-3017: a buffer refused before the
  scan input of ``u_core_reset.sync_n``, whose net is dont_touch).
- b7: without balancing, the west subtree stays early at routing and the
  east subtree's latest register sets the unshared part, which met the
  target. The lead fell with the mean: the lane 4 SRAM, at
  (141, 96) um and 161 um of wire from the taps, led by 36.3 ps at FF.
- b8 to b10: the lane taps moved to a BUFx16f trunk buffer beside the
  first branch, fed from the root net, take their 16 inputs off the net
  that drives the east subtree's 97 um wire. In the own SRAM clock check
  on extracted wires (``make port-clock CHECK_PARASITICS=extract``) every
  SRAM clock pin leads by 40.8 ps or more at FF in b9 and 42.1 ps or more
  in b10.
- Sign-off's timing check at 833 ps (``--only timing`` on the closed
  macro) passed 36 of 36 slack items on both. b9 reads setup +18.2 ps
  (``ref_q[2]``), reference-port hold +6.9 ps (``ref_q[1]``) and +9.3 ps
  of hold on every other end. b10 reads +14.9 ps (``ref_valid``) and +7.3
  ps, but +3.9 ps of hold on the scan path from
  ``u_in_stage.ref_i_port[7]`` to ``u_nec.tap_i[0][13]/SI``, under the
  target of +5.0 ps. The flow's ECO stage read that path at +4.2 ps and
  did not repair it: the general hold repair keeps off every input net of
  the reference port's cells, and on b6's placement the same protection
  stopped the repair outright.

3. Result
=========

Trial b9 is the flow of commit a2663d8. Against run signoff-15, on the
same RTL:

==================================================  ===========================  ===========================  ===========================  ======================
Figure                                              2.0 (signoff-10)             signoff-15                   b9                           Target
==================================================  ===========================  ===========================  ===========================  ======================
Clock mean, skew, both spreads, unshared part (SS)  238.0, 36.2, 81.8, 214.6 ps  248.4, 26.8, 80.1, 222.6 ps  230.7, 31.7, 71.4, 209.1 ps  none worse, met
Hold spread at the reference port at FF             22.0 ps                      25.0 ps                      12.1 ps                      reported
Least SRAM clock lead at FF, own check              45.5 ps                      40.1 ps                      40.8 ps                      at least 40 ps
Setup at SS, closed                                 +8.7 ps                      +5.4 ps                      +18.2 ps                     at least +5.0 ps
Reference port hold at FF, closed                   +2.4 ps                      +6.0 ps                      +6.9 ps                      at least +2.4 ps
Hold at FF, every other end, closed                 +12.9 ps                     +12.9 ps                     +9.3 ps                      at least +5.0 ps
Global-route overflow before detailed routing       39 tracks                    0                            0                            0
==================================================  ===========================  ===========================  ===========================  ======================

b9's own check reads the SRAM clocks on the flow's extraction, signoff-15's
on sign-off's parasitics. b10 meets the clock figures with more room
(228.3, 26.7, 71.4 and 204.6 ps) and leads by 42.1 ps, but misses the hold
target on the scan path above, so b9 was taken. The skew rises from 26.8 to
31.7 ps, under release 2.0's 36.2 ps. Setup rises by 12.8 ps: the two
spreads at the reference port fall by 8.7 ps, which widens the port's
window, and the window step, which aims at the port's hold, leaves the
gain to setup.

4. Record run and outcome
=========================

The record run of commit a2663d8, trial b9's flow (run signoff-16),
rebuilt b9's closed database byte for byte and gave SIGNOFF PASS for
``otdr_1200`` with the figures above, but two own checks failed on it. On
sign-off's parasitics the lane 4 SRAM's read clock led by 38.5 ps at FF,
2.3 ps less than the flow's extraction read, under the rule of 40 ps. The
own drop check, with the SRAMs at their specified power, read 2.21% on
VSS against the limit of 2%, and sign-off's own drop rose from 1.20% to
1.97%. The peak's place was not read out. The flow put two more BUFx16f
root taps beside the root buffer at the west edge, and 16 BUFx16f lane
taps, the trunk and the first branch at one spot. The run was stopped in the
recovered database's sign-off, and the clock-tree changes were taken back
(commit bfbe732).

What limits the clock figures on this placement: the first branch moved
to the median takes the lane SRAMs' taps with it, 40 to 60 um farther from
the lanes, so the lane SRAM clocks arrive no earlier while the registers'
mean arrival falls by 18 ps, and the lead of the farthest lane, 161 um of
wire from the taps, falls under 40 ps. Stronger taps restore the lead in
the flow's reading but not in sign-off's, and their current breaks the
drop. A tree that meets the clock figures needs the lane taps placed
toward the lanes without loading the first branch's net or the root's,
and its strong cells spread apart. That was not tried in this run. The three attempts (the first branch at the median with balancing,
b0 to b2; the latest subtree sized, b3 and b4; the lane taps on a trunk of
their own, b8 to b10) each missed, and the clock mean and the unshared
part stay listed in signoff/pending with run signoff-17's figures.
