==========================================
signoff-01: whole sign-off run of ``otdr``
==========================================

The whole sign-off command ran once on the routed design of run flow-04,
built from the RTL of commit 11b3cbb (the frozen RTL) with the flow and
sign-off configuration of commit 959a14b. It ran every check in both modes,
``func`` and ``shift``, at the SS, TT and FF corners with extracted
parasitics, and gave SIGNOFF PASS:

::

   signoff run signoff/otdr.toml --record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   ...
   SIGNOFF PASS otdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took about 13 minutes at its own thread counts. The figures it recorded
stand in runs/signoff.csv.

1. Timing
=========

The worst slack of each mode and corner is listed below. The SRAMs have a
typical view only, so every path through them carries the 10% derate and is
an estimate.

=====  ======  ===============  ==============  =====================================================
Mode   Corner  Setup (ps)       Hold (ps)       Worst setup path
=====  ======  ===============  ==============  =====================================================
func   SS      +32.2            +21.8           FFT stage 6 twiddle operand to its product register
func   TT      +149.1           +12.5           ``ref_q[1]`` to its port flop
func   FF      +193.4           +7.0            ``ref_q[1]`` to its port flop
shift  SS      +761.8           +21.8           ring configuration to its core holding register
shift  TT      +843.6           +12.5           as at SS
shift  FF      +886.1           +7.0            as at SS
=====  ======  ===============  ==============  =====================================================

The worst hold path at FF is a scan link inside the broadcast registers
(``u_bin_broadcast.lane_word[112]`` to ``lane_word[100]/SI``). Clock latency
is 408 ps at SS, skew 47 ps, the worst clock-pin slew 25.8 ps at TT, and the
port registers lie within 22 ps of the mean arrival (limit 50 ps).

2. Layout, power and drop
=========================

=================================  ===================================
Figure                             signoff-01
=================================  ===================================
Die / core (um)                    196.51 x 131.76 / 192.19 x 127.44
Synthesized cells                  59,446 (13,812 registers)
Cell area, macros aside (um2)      10,340
Power at TT, workload (mW)         77.9, of which macros 56.6
Leakage at TT (mW)                 1.34
Static drop, VDD / VSS             1.907% / 1.615% (limit 2%)
DRC                                0 markers judged
Coverage, lines / branches         100% / 99.5%
Mutants, all / control             30 of 30 / 19 of 20
=================================  ===================================

The drop is worst at the received-bin SRAM. The macro power is the
specification's 3 mW and 4 mW plus the clock-pin energy that the macros'
Liberty gives (design review R12), so the figure is harsher than the
requirement, and it is an estimate since the macros have no layout. The DRC
deck ran on 56 of the die's 280 windows, the command's default draw, and LVS
traced metal and vias to the cells' pins, with the SRAMs as black boxes.

3. Own checks on the same database
==================================

``make checks`` ran after the sign-off run on build/otdr/6_final.*. The scan
shift simulation passed on all eight chains (3,522 shift cycles, ring_clk
level with clk and 2 ns either side), the four-state check found no control
output unknown after reset, and the Vt mix was 5.7% SLVT and 80.3% RVT of
67,359 cells. The SRAM clock lead at FF was 43.8 ps at the received-bin SRAM
and 58.6 ps or more at the others on the sign-off run's extracted
parasitics. The same check failed on placement-estimated wires (34.3 ps at
the received-bin SRAM), so the check now reads the extracted FF parasitics.

4. Not run or not judged
========================

The Vt recovery ECO and its configuration were not built, so no TT leakage of
a recovered database exists. The hand-off views (abstract LEF, Liberty per
corner, SPEF, SDC copies) are not written by the Makefile yet. Surviving
mutant 101 (``u_nec.stage_valid[7]`` stuck at 1 as the load condition of the
error sign) stays a survivor. A copy of the RTL with that change gave the
same activity on every output port in all twelve bench runs, because samples
arrive at least 4 cycles apart and the sign is read before it can change.

5. Pictures and paths
=====================

signoff-01/layout.png is the routed layout with the supply straps hidden,
and signoff-01/congestion.png the wire-density estimate of the routed
placement (``make picture``). The worst setup and hold path of each mode and
corner, as the sign-off run timed them, stand in signoff-01/ as
``setup_MODE_CORNER.txt`` and ``hold_MODE_CORNER.txt``, written from its
timing reports by scripts/worst_paths.py.
