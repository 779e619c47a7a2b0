==============================================================
window-01: reference-port window and SRAM clock lead at 833 ps
==============================================================

Run signoff-09 missed hold at FF on the reference port by 1.5 ps, with
+1.7 ps of setup at SS on the same port, and four SRAMs led the mean
``clk`` register arrival by 33.7 to 39.9 ps at FF, under the 40 ps of
design review R10. This record covers the trials that closed both, on the
layout at 833 ps with 8 threads. Slack is in ps, setup at SS and hold at
FF. Figures through the SRAMs rest on their typical-only views and are
estimates.

1. Diagnosis of the reference port
==================================

Sign-off's hold path at FF of ``ref_q[6]`` in signoff-09 reads as follows
(times in ns).

::

    clock clk: reference pin u_cordic.y_pipe[1][6]$_DFF_P_/CLK    0.1398 (early)
    ref_q[6] -> hold6249 (BUFx4, RVT) -> input2011 (BUFx4, RVT) -> D   0.1765
    capture u_in_stage.ref_q_port[6]$_DFF_P_/CLK                  0.1619 (late)
    uncertainty 0.0100, library hold 0.0061, required             0.1780
    slack                                                        -0.0015

At SS the same path took 91.9 ps against 36.7 ps at FF, 2.5 times longer,
and the flop's setup was 21.2 ps. The clock spreads were 38.2 ps for setup
at SS and 22.1 ps for hold at FF, and the port's registers sat within
11.8 ps of the mean, so the clock leaves little to move: a cell delay that
buys hold at FF costs about 2.5 times that in setup at SS.

The what-if swaps below were timed in the layout tool on the signoff-09
database with sign-off's SPEF, one corner a session, with the constraints
as committed. Each row adds its change to the row before, and each gives
the worst of the 16 data ports (``ref_valid`` reaches its register
through a gate and was swapped along with the rest).

=========================================  ==========  ==========
Change on the signoff-09 database          Setup SS    Hold FF
=========================================  ==========  ==========
none                                       +1.7        -1.5
SLVT register                              +10.5       -1.9
and SLVT buffers on the path               +40.3       -9.8
and one SLVT BUFx2 before D                +25.2       -1.4
and a second SLVT BUFx2 before D           +8.3        +6.9
one SLVT HB2xp67 instead of the BUFx2s     +11.3       +4.9
one RVT HB1xp67 instead of the BUFx2s      +11.5       +2.8
=========================================  ==========  ==========

The SLVT flop needs 8.8 ps less setup for 0.4 ps more hold, and SLVT
buffers lose less of their delay from SS to FF, so the window grew from
0.2 ps to about 15 ps. ``flow/ref_port.tcl`` makes this a step of the
clock-tree and ECO stages: every cell from a reference port to its
register goes to SLVT, and SLVT BUFx2 go in front of the register while
one more raises the worse of setup and of hold less 3 ps. The Vt recovery
leaves these cells as they are.

2. SRAM clock lead
==================

In signoff-09 each SRAM's gate copy (ICGx4, SLVT) took 44 to 51 ps at FF
to drive the SRAM's clock pins and its input wire. The trials below each
ran the whole flow to the ECO stage; the lead is the SRAM clock check's
(``make port-clock``) on its own extraction, at FF.

=====  =============================================  ==============  =================
Trial  Change                                         Range-sum SRAM  Least of the rest
=====  =============================================  ==============  =================
a      ICGx8DC gate copies, SLVT reference port       38.5            44.6 (lane 6)
b      a, and a BUFx16f halfway on taps over 100 um   38.2            45.3 (lane 6)
c      a, and the gate halfway on taps over 100 um    40.0            33.7 (lane 4)
d      a, and the range-sum copy taps the root net    60.3            46.2 (lane 6)
=====  =============================================  ==============  =================

The range-sum tap of trial a stood 137 um from its SRAM, and that wire's
own delay was 25.6 ps with a 77 ps slew at the gate. The buffer of trial b
split it into 5.8 and 9.0 ps, but its own 14 ps took the gain back. In
trial c the gate drove the second half of the wire and the SRAM's pins
together, which lost 20 ps on lane 4. Trial d skips the two tree levels
above the range-sum unit's gate (about 32 ps) for a longer wire, and is
kept.

3. Trial d
==========

The ECO stage of trial d read setup +7.3 ps and hold +6.5 ps over the
whole macro, and on the reference port +7.4 to +18.4 ps of setup and +6.1
to +11.9 ps of hold. Global routing ended 39 tracks over on 37 gcell
edges. The clock report of the ECO stage gave a mean ``clk`` insertion of
238.0 ps at SS with 36.2 ps of skew, both reference-port spreads at 81.8
ps and an unshared part of 214.6 ps, all over their targets of section
11.5.

On trial a, sign-off's slack, clock and electrical checks
(``signoff run signoff/otdr_1200.toml --only slack,clocks,electrical``)
passed every item, with the worst setup at SS +15.7 ps (``ref_i[4]``) and
the worst hold at FF +1.6 ps (``ref_q[6]``), where the flow had read +6.5
ps. The same checks on trial d are listed in section 4.

4. Sign-off on trial d
======================

Trial d was built at commit b9cc358 (8 threads), and the clean clone of
run signoff-10 rebuilt the same DEF byte for byte. Sign-off's slack, clock
and electrical checks on it (``--only slack,clocks,electrical``, 8 cores)
passed every item but one: the pending row of the old hold miss had
nothing under it and had to go, which commit 9614c6e did. The figures are
listed below in ps.

========================  ==========  ==========  ==========
Mode and corner           Setup       Hold        Worst end
========================  ==========  ==========  ==========
func SS                   +8.7        +14.7       ``ref_q[4]``, ``ref_valid``
func TT                   +46.3       +6.8        ``ref_q[4]``, ``ref_valid``
func FF                   +67.0       +2.4        ``ref_q[4]``, ``ref_i[3]``
shift SS                  +588.4      +14.7
========================  ==========  ==========  ==========

Every other endpoint keeps more in both modes. The flow read the worst
reference-port hold about 4 ps above sign-off (+6.1 ps against +2.4 ps), a
little more than the 3 ps that ``flow/ref_port.tcl`` allows, so the port's
hold margin is the thinner side. The mean ``clk`` arrival was 239.9 ps at
SS with 34.8 ps of skew, and the port registers lay within 11.9 ps of it
(at most 41.65 ps).

5. Not done
===========

The trunk, the skew of 20 ps, the reference-port spreads of 76 ps and the
unshared part of 150 ps were not worked on; they stay over their targets.
The global-route overflow was not brought to zero.
