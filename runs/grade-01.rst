======================================================
grade-01: 1.2 GHz speed grade, trial to the clock tree
======================================================

This run measured the 1.2 GHz speed grade, clk at 833 ps with every other
limit as at 1.0 GHz, on the release 1.2 RTL. That is the ``rtl/`` of commit
ef3d924 with the RTL part of ``eco/acc_sat.patch`` applied to a copy, which
was checked equal, file by file, to the RTL patched from that commit's own
patch. ``make grade-trial`` synthesized it at
833 ps, placed it on the 1.0 GHz floorplan with scan, built a trial clock
tree with its repair, and timed both databases at SS and FF. It ran the
release flow scripts, with the settings of section 2 changed. On 8 threads
synthesis took 6 s, the floorplan 4 s, placement 17 s and the clock tree
with repair 30 s.

The grade does not close as built. After the trial tree every path inside
the macro meets setup at SS on estimated wires, the thinnest by 18 to 27 ps,
but the reference port fails hold by 53.0 ps at SS and 28.7 ps at FF with
no setup margin left to repair it. The estimated static drop on VDD is 2.29%
against the 2% budget. The figures that pass through the SRAMs rest on their
typical-only views and are estimates.

1. Constraints
==============

The grade's functional constraints, ``grade/otdr_1200_func.sdc``, read the
release constraints with ``create_clock`` handing clk 833 ps. Every other
value comes from the release files unchanged. Two simpler ways were tried
first and failed:

- Sourcing ``eco/otdr_func.sdc`` and defining clk again at 833 ps kept the
  uncertainty and port delays, but the layout tool warned that clk was
  defined anew, and the flow stops on any warning from the constraints.
- ``eco/otdr_func.sdc`` also reads ``eco/acc_sat.sdc``, which names two
  spare flops of the 1.1 layout. A netlist of the patched RTL has no such
  flops, so both of its exceptions matched nothing and warned.

In the patched RTL the ACC_SAT snapshot and status bits are bit 132 of
``u_ring_node.snapshot`` and ``status_ring``, which the crossing constraints
already match. The grade's file therefore reads ``constraints/otdr_func.sdc``.
On the trial floorplan and tree each of the two patterns matched 133 cells,
bit 132 among them. Synthesis lets an SDC file read only below its own
folder and the design folder, so ``grade/grade.mk`` names the repository as
the design folder for the synthesis step.

The layout tool read the release constraints and the grade's on the same
1.0 GHz placement, and the two logs differ only in the clock lines below
(`grade-01/sdc_check.txt <grade-01/sdc_check.txt>`_). The external delays
of 650, 400 and 450 ps, the 4,500 ps ring budgets, the 10 ps hold
uncertainty and the 1,000 ps crossing bounds read the same in both.

::

   < clk                    1000.00        0.00    500.00
   > clk                     833.00        0.00    416.50
   <   1000.00 1000.00   clock clk (rise edge)
   <   -30.00  970.00   clock uncertainty
   >   833.00  833.00   clock clk (rise edge)
   >   -30.00  803.00   clock uncertainty

The same held on the 1.0 GHz clock-tree database, where the port delays
count from the mean clock arrival, and on the trial's own databases. The
standalone timer read the file on the trial netlist with no warning from
the constraints, gave clk at 833 ps, and left no wrapper command behind.

The crossing bounds stay 1,000 ps, which is 1.2 core periods at 1.2 GHz.
Their comment calls each bound one core period. The two synchronizer
stages still cover that bound, but the figure is now a design choice for the
grade's constraints, not a fact of the period.

2. Settings
===========

Each setting below differs from the 1.0 GHz flow. Every other one is taken
from ``flow/config.mk``.

======================  ==================  ==================  =================================================
Setting                 1.0 GHz             Trial               Reason
======================  ==================  ==================  =================================================
FLOW_SDC                otdr_func.sdc       otdr_1200_func.sdc  clk at 833 ps
FP_UTILIZATION          0.52                0.527446            gives the 1.0 GHz core from the larger netlist
Signal pins             placed by the flow  moved to 1.0 GHz's  the DSP top wires the 1.0 GHz pins
Design folder           not set             the repository      synthesis reads the release SDC through the grade's
======================  ==================  ==================  =================================================

The floorplan sizes the core from the cell area and the utilization.
``grade/core_utilization.tcl`` counts the trial netlist's area as the
floorplan does (plain flops at their scan twin's size), finds the band of
core areas that rounds to 192.186 x 127.44 um (24,616.7 to 24,630.6 um2),
and sets the utilization at its middle. It fails if the core misses the
target or if the lane columns or the east strip would grow past their floor
widths, since the macros then move.

The pin placer orders each edge's pins by the netlist, so the trial got the
1.0 GHz edges but 91 of 117 signal pins elsewhere on them.
``grade/base_pins.tcl`` puts each signal pin back where the 1.0 GHz
floorplan DEF has it. ``grade/compare_floorplan.py`` then accepts the
floorplan only when the outline, all ten macros and all 119 pins equal the
1.0 GHz ones, and it failed as it should on a copy with one lane SRAM moved
by 2 nm. The trial's DIEAREA is ``( 0 0 ) ( 196506 131760 )``, 25,891.6 um2,
as in the 1.0 GHz floorplan (`grade-01/floorplan.txt <grade-01/floorplan.txt>`_).

3. Synthesis and area
=====================

Synthesis at 833 ps gave 61,442 cells, 13,824 of them registers, and
11,915 um2 of area with the macros. Its own estimate met the clock with 2 ps
to spare. The release 1.1 synthesis at 1,000 ps gave 59,456 cells and
11,735 um2. The figures at each stage are compared below, the 1.0 GHz
columns from the release 1.1 base databases in the same build folder.

==================================  ==========  ==========  ==========  ==========
Figure                              1.0 place   1.2 place   1.0 tree    1.2 tree
==================================  ==========  ==========  ==========  ==========
Cells (no taps or macros)           62,790      64,522      67,364      69,222
Cell and macro area (um2)           13,162      13,308      13,700      13,926
Utilization                         54%         54%         56%         57%
SLVT share of cells                 7.4%        13.4%       5.2%        10.6%
LVT share of cells                  16.2%       16.8%       14.6%       14.3%
RVT share of cells                  76.4%       69.8%       80.3%       75.2%
Final placement overflow            0.0997      0.0988
Setup WNS at SS (ps)                -51.3       -87.1       0.0         -0.02
Setup TNS at SS (ps)                -424.4      -6,295.1    0.0         -0.02
Failing setup endpoints             24          288         0           see 4
==================================  ==========  ==========  ==========  ==========

The Vt mix stays inside the specification's limits (SLVT at most 25%, RVT
at least 30%), though the repair used twice the 1.0 GHz share of SLVT.

4. Timing by unit and stage
===========================

``grade/unit_slack.tcl`` sorts every setup endpoint at SS into the rows
below by its name and splits each row's worst path into logic, repair
buffers, wire, SRAM access and clock. It reads the constraints again on
each saved database, so after the tree the reference pin of the port
budgets is chosen on the final tree. The flow's own report at the end of the
stage, whose reference pin was chosen before repair, gave -0.02 ps of setup
and -56.08 ps of hold. Placement times ideal clocks. The full tables are in
`grade-01/units_setup.txt <grade-01/units_setup.txt>`_ and
`grade-01/units_hold.txt <grade-01/units_hold.txt>`_, and the worst paths in
`grade-01/worst_paths.txt <grade-01/worst_paths.txt>`_.

Each row gives the failing endpoints and the worst slack in ps, at placement
and after the trial tree, and the 1.0 GHz worst slack after its tree.

===============================  =====  ========  =====  ========  ========  ==========================================
Unit and stage                   Fail   Placed    Fail   Tree      1.0 tree  Worst path dominated by
===============================  =====  ========  =====  ========  ========  ==========================================
Input stage (port flops)         0      +60.5     4      -1.7      +76.5     clock insertion (section 5)
Canceller                        8      -32.7     0      +27.0     +37.4     arithmetic depth, tap multiply (20 cells)
Block former                     0      +52.6     0      +47.2     +101.5    selection depth, sample read
FFT stages 1 and 2               0      +38.0     0      +62.2     +137.8    arithmetic depth, butterfly
FFT stage 3, twiddle             24     -45.7     0      +25.8     +29.8     arithmetic depth, twiddle multiply
FFT stages 4 and 5               0      +60.8     0      +65.5     +142.8    arithmetic depth, butterfly
FFT stage 6, twiddle             31     -34.6     0      +24.4     +37.2     arithmetic depth, twiddle multiply
FFT stages 7 and 8               0      +31.0     0      +37.0     +121.3    arithmetic depth, butterfly
FFT stream and control           0      +22.0     0      +40.1     +96.9     selection depth, stream position
Reference FIFO                   0      +38.0     0      +67.7     +137.4    selection depth, pointer read
Bin buffer                       0      +316.5    0      +251.9    +247.2    clock insertion, early gate enable
Bin SRAM read                    0                0      +539.5    +684.0    SRAM access (240 ps), clocked 82 ps early
Broadcast                        0      +379.1    0      +189.3    +278.3    reset fan-out (placed), early gate enable
                                                                             (tree)
MAC operands and hop             0      +192.2    0      +178.3    +281.5    reset fan-out buffers
Lane SRAM reads                  0                0      +572.1    +709.5    SRAM access, clocked 130 to 170 ps early
MAC multiply (R+4)               79     -68.9     0      +21.5     +14.5     arithmetic depth (19 cells), 111 ps of
                                                                             buffers on the broadcast operand, 62 ps
                                                                             of clock
MAC rounded product (R+5)        0      +38.8     0      +31.6     +89.6     arithmetic depth, 4-input sum
MAC add and saturate (R+6)       85     -68.2     0      +45.3     +152.9    arithmetic depth, accumulate, saturate
                                                                             and the ACC_SAT flag
MAC lane SRAM write inputs       0      +421.1    0      +295.8    +447.2    clock insertion, SRAM clocked early
CORDIC                           0      +13.8     0      +32.7     +67.8     arithmetic depth, add and subtract chain
Range sum                        18     -87.1     0      +66.2     +114.0    buffers of two wide selects (placed),
                                                                             add and clamp (tree)
Result stream (res_ready)        43     -11.0     0      +18.0     +48.1     port budget, ready fan-out (103 ps)
Sequencer                        0      +18.9     0      +77.3     +126.2    selection depth
Ring node, clk                   0      +284.5    0      +230.9    +282.8    reset fan-out buffers
Ring node, ring_clk              0      +5,300    0      +5,260    +5,257    none
Crossing and reset bounds        0      +752.2    0      +751.9    +757.4    none
Scan links at 833 ps             0      +173.1    0      +1.2      +196.0    hold buffers on the shift paths
===============================  =====  ========  =====  ========  ========  ==========================================

At placement 288 endpoints fail in seven rows, against 24 at 1.0 GHz. The
MAC multiply, the add and saturate stage and the range sum account for
182 of them. The range sum's worst path starts at ``word_first``, which
clears the old word for the first frame of a set and drives 64 bits, runs
through the 32-bit add and ends on the clamp select, which drives 32 more.
The two selects take 353 ps of buffers. The lane's new ``write_sat`` flag
fails with the data registers. In run signoff-05 it was already the
recovered macro's worst path. The tree's repair then met every one of
them.

After the tree the reference port is the only failure. The thinnest margins
elsewhere are the result stream's ready input (+18.0), the lane multiply
(+21.5), the two FFT twiddle multipliers (+24.4 and +25.8) and the
canceller's multiply (+27.0), all on estimated wires. At 1.0 GHz the same
flow gave 0.0 ps at its tree and +21.4 ps after routing (runs flow-02 and
flow-03), so routing has not cost setup on this design before. No SRAM read
binds, because every SRAM is clocked 82 to 170 ps ahead of the flops at SS.
The scan links are timed at 833 ps only in the flow, which gives shift paths
hold repair there. Sign-off times them at the 10 ns shift period.

Hold at FF met everywhere but at the reference port, 17 endpoints with a
worst of -28.7 ps. Hold at SS failed on the same 17, worst -53.0 ps. The
1.0 GHz tree kept +10.9 ps at FF and +42.1 ps at SS on those flops. At
placement, with ideal clocks, only the SRAM inputs missed hold, by up to
7.9 ps, as at 1.0 GHz, since the early SRAM clocks are built with the tree.

5. Port paths
=============

The table gives the worst setup slack at SS of each port group. Inside the
macro the budgets leave 183 ps to the reference port, 433 to the
backscatter port and 383 to each side of the result stream.

=========================  ======  ========  ========  ========  ========================================
Port                       Inside  Placed    Tree      1.0 tree  Worst path
=========================  ======  ========  ========  ========  ========================================
``ref_*`` input            183     +60.5     -1.7      +76.5     input buffer and hold buffer, 63.7 ps
                                                                 of clock spread
``bs_*`` input             433     +211.1    +133.9    +218.8    buffers, 184 ps
``res_ready`` input        383     -11.0     +18.0     +48.1     ready fan-out to the skid enables
``res_*`` outputs          383     +218.2    +98.4     +242.1    output flop and buffer
=========================  ======  ========  ========  ========  ========================================

The reference port has no window left. Its budget counts from the mean
clock arrival. The timer takes that arrival late for setup and early for
hold, and the port flop's arrival the other way, with no credit for the
shared part of the tree. The 5% derate on a tree of about 430 ps (mean arrival at
SS) so costs the port 62.6 ps of setup and 67.8 ps of hold. The worst path
of ``ref_valid`` after the tree is shown below at SS for setup and hold
(`grade-01/reference_port.txt <grade-01/reference_port.txt>`_).

::

   setup, SS                                     hold, SS
   464.47  clock network delay (reference)       395.81  clock network delay (reference)
   650.00  input external delay                    0.00  input external delay
    39.73  input buffer, AND2, wire               36.44  input buffer, AND2, wire
   401.91  clock network delay (port flop)       463.61  clock network delay (port flop)
   -30.00  clock uncertainty                      10.00  clock uncertainty
   -29.01  library setup time                     11.68  library hold time
    21.71  slack (MET)                           -53.04  slack (VIOLATED)

The path may take at most 833 - 650 - 30 - 62.6 - 29.0 = 61.4 ps at SS for
setup, and at least 67.8 + 10 + 11.7 = 89.5 ps for hold, so no buffering can
meet both. The two clock spreads together must come under
183 - 30 - 10 - 29 - 12 = 102 ps against 130 ps now. If the spread
scales with the insertion delay, that takes a tree about a fifth shorter (a
mean arrival near 335 ps at SS), or a clock that reaches the input stage
with less latency. At 1.0 GHz the port had 167 ps more for setup, and the
repair put 115 ps of hold buffers on it while keeping +76.5 ps of setup.

6. Clock tree
=============

The trial tree is summarized below against the release 1.1 tree, as the
tree builder reports them. The SRAM clock lead is the flow's own report.

==============================  ================  ================
Figure                          1.0 GHz           Trial
==============================  ================  ================
clk sinks                       13,620            13,631
clk insertion delay (ps)        441.5 to 452.0    388.6 to 409.1
clk skew (ps)                   10.5              20.5
Levels                          8 to 9            7 to 8
Clock buffers, clk and ring     855 and 40        721 and 20
ring_clk insertion delay (ps)   232.9 to 243.4    181.1 to 189.4
Hold buffers                    3,009             3,176
SRAM clock lead at SS (ps)                        82.3 to 170.4
==============================  ================  ================

7. Power and drop
=================

No workload ran on the trial, since the workload's activity is taken on a
final netlist. The power and the drop at 1.2 GHz are therefore estimates by
scaling. ``grade/power_drop.tcl`` ran the layout tool's power report and
its static drop analysis at TT on the trial's tree database and on the
1.0 GHz tree database, with one stated activity of 0.1 transitions a cycle
on every data net and input, clocks by their definitions, placement
parasitics, and each SRAM carrying its limit's power (3.0 and 4.0 mW at
1.0 GHz, 3.6 and 4.8 mW in the trial) on top of its Liberty power. The ratio
of the two was then applied to run signoff-05's workload figures
(`grade-01/power.txt <grade-01/power.txt>`_).

====================================  ==========  ==========  ======  ============
Figure                                1.0 GHz     Trial       Ratio   1.2 GHz est.
====================================  ==========  ==========  ======  ============
Power, stated activity (mW)           116.16      139.49      1.201
of which the SRAM limits (mW)         31.00       37.20
Static drop VDD, stated activity      3.129%      3.757%      1.201
Static drop VSS, stated activity      2.686%      3.229%      1.202
Workload power, signoff-05 (mW)       77.9                            93.6
Static drop VDD, signoff-05           1.907%                          2.29%
Static drop VSS, signoff-05           1.615%                          1.94%
====================================  ==========  ==========  ======  ============

Scaling only the part of signoff-05's 77.9 mW that is not the SRAM limits'
31 mW by the tool's ratio for that part (1.201), and adding the grade's
37.2 mW, gives the same 93.6 mW. The tool's own drop at 1.0 GHz reads
1.64 times sign-off's, since the stated activity gives 116 mW against the
workload's 77.9 and the straps stand for the supply pins, so only its ratio
is used. The worst point at both grades is the received-bin SRAM, where the
drop follows that SRAM's power, which scales with the clock. The estimate
for VDD exceeds the specification's 2% budget.

8. Reading for the plan
=======================

The paths that met only after the tree, and those with less than 30 ps
left, sort into three kinds of fix.

Logic moved between existing stages:

- Range sum: the first-frame clear can act on the ``old_word`` register as
  it loads, one stage earlier, which takes one of the two wide selects out
  of the add cycle. The clamp select can be copied for each half of the
  word, as run flow-01 proposed.
- Lane multiply: the broadcast register reaches the multipliers through
  111 ps of buffers and inverters, 44 ps of them a hold buffer. A copy of
  the operand register for each multiplier, loaded in the broadcast stage,
  which has 178 to 189 ps to spare, takes the fan-out and the hold buffer
  out of the multiply cycle.

Restructured arithmetic:

- Lane multiply and rounded product: a Booth-recoded 8-bit operand halves
  the partial products, or the partial products can leave the multiply in
  carry-save form and be summed by the 4-input adder of the next stage,
  which has 31.6 ps left.
- FFT twiddle multipliers (stages 3 and 6), the canceller's tap multiply and
  the CORDIC's add and subtract chain, with 24 to 33 ps left.

An added stage is not needed on this trial. The received-bin path uses its
stages as follows at SS after the tree: bin SRAM read +539.5, broadcast
+189.3, operands +178.3, multiply +21.5, rounded product +31.6, add and
saturate +45.3. The one stage that the specification's received-bin budget
(section 4.3) still allows should be kept for the multiply, if routing takes
its margin and the fixes above do not return it.

Two misses need neither logic nor stages. The reference port needs a
shorter clock insertion to its flops (section 5), which is a change of the
clock tree plan (specification, section 7.5), and the specification's port
budget derivation (section 7.6) counts the derate on the capture side only.
The drop needs a stronger grid over the received-bin SRAM (specification,
section 7.4).

9. Checks of the trial
======================

Each check that the trial adds was seen to fail once on a bad input. The
constraint check, given the first attempt of section 1 on the trial
floorplan, counted 5 warnings (the two spare flops not found, both of their
exceptions dropped, clk defined anew) and ended with exit 1. The
utilization script ended with exit 1 when the channel floor was set to 0,
since the east strip's area then sets its width, and on a DEF without a
DIEAREA. The floorplan comparison failed on the copy with one SRAM moved
(section 2). The power script and the unit table stop on a report line they
cannot parse or a row that matches nothing.

10. Weaknesses found
====================

- ``flow/floorplan.tcl`` sums the lane cells with the pattern
  ``u_lane\[*\]`` written inside a Tcl list, which drops the backslashes.
  The pattern matches no unit, so the lane columns always take their floor
  width. With the lane area counted (3,132 um2 at 1.0 GHz, 3,203 um2 in the
  trial) the columns would be 16.2 and 16.3 um wide, below the 22.41 um
  floor, so neither floorplan changes. ``grade/core_utilization.tcl``
  repeats the floorplan's sum as it is, so that it predicts the same widths.
- The flow times the scan links at the functional clock and repairs their
  hold there. At 833 ps they keep 1.2 ps of setup, so a later stage of the
  grade may spend repair on paths that sign-off times at 10 ns.
- A netlist of the patched RTL and the metal change's database need
  different constraints for the ACC_SAT bit (section 1). The grade's file
  is right for the former only.

11. Not run
===========

Global and detailed routing, extraction, the ECO stage, the Vt recovery and
any sign-off check were not run, so every slack above is on placement
parasitics. The shift mode was not timed. The workload did not run, so the
power and drop of section 7 are estimates by scaling, and TT leakage was not
reported on its own. The equivalence of the trial netlists with the RTL, the
scan shift simulation and the floorplan check script were not run on the
trial.
