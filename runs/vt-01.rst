===================================
vt-01: Vt recovery ECO of ``otdr``
===================================

The Vt recovery ran as ``make vt`` on the closed database of run signoff-01
(build/otdr/6_final.odb). flow/vt_recovery.tcl times that database at SS, FF
and TT with the parasitics that signoff-01 extracted, and swaps cells from
SLVT and LVT to RVT of the same footprint by slack. Placement and routing
are not touched, so only the GDS is written again. The recovered design
stands in build/otdr_vt/ and is judged by signoff/otdr_vt.toml, which
includes the specification's limits and freezes logic, placement, pins,
outline and clock tree against the closed DEF.

1. Swaps
========

Every standard cell of LVT or SLVT with an RVT twin is a candidate, unless
it drives a clock net. That leaves the clock tree as it was built, and gave
12,635 candidates. Each round ranks the candidates by the worst setup slack
through their outputs and swaps the best batch. A batch is kept if setup
stays at 10 ps or more, hold at 5 ps or more (the closed design holds
7.0 ps at FF), and no slew or capacitance limit is newly broken. Cells on a
path that falls below the margin are swapped back and dropped. Cells with
less than 25 ps of slack are left alone.

Swaps on one path spend its slack together. The first version ranked a
fixed batch and halved it after each miss, and batches of 500 cells above
250 ps of slack still took setup to -5 ps, because the cells of long adder
chains shared one path. Swapping back only the cells of the failing path
then kept most of each batch. The run takes about 80 s at 8 threads and
gave the same DEF and netlist in two runs, at 4 and at 8 threads, whose
scripts differed only in the figures they print. The recovery swapped 6,509 cells, 5,341 from LVT and 1,168 from
SLVT, and left the cell area at 13,523 um2.

2. Results
==========

The Vt mix comes from ``make vt-mix`` on each database (67,359 cells, fill
and taps aside), the TT leakage from the power check of the sign-off runs,
and the slack from their timing check.

===================================  ============  =============
Figure                               Closed        Recovered
===================================  ============  =============
SLVT share of cells                  5.7%          4.0%
LVT share of cells                   13.9%         6.0%
RVT share of cells                   80.3%         90.0%
Leakage at TT, sign-off (mW)         1.338         1.325
Setup at SS, func (ps)               +32.2         +10.3
Hold at FF, func (ps)                +7.0          +7.0
Hold at SS, func (ps)                +21.8         +21.8
Setup at TT, func (ps)               +149.1        +149.1
===================================  ============  =============

The Vt mix of the specification (SLVT at most 25%, RVT at least 30%) was
already met by the closed design, and both databases pass
scripts/vt_mix.tcl. The leakage fell by only 1% because the ten SRAMs give
1.289 mW of it in their Liberty views, which a swap cannot reach. The
standard cells alone fell from 46.2 uW to 33.9 uW (27%), as
flow/vt_recovery.tcl reports them at TT with the TT parasitics.
The sign-off goal of otdr_vt.toml holds the recovered TT leakage at
1.33 mW or less, below the closed design's figure.

3. Sign-off
===========

The checks that a swap can change ran first, with their own output folder:

::

   signoff run signoff/otdr_vt.toml --only frozen,slack,electrical,clocks,placement,routing,power --out build/signoff-vt
   PASS  placement    4 of 4 items passed, 53 s
   PASS  frozen       5 of 5 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  routing      6 of 6 items passed, 321 s
   PASS  power        4 of 4 items passed, 339 s
   PASS  clocks       16 of 16 items passed, 382 s
   SIGNOFF PARTIAL otdr_vt (not signed off): 7 passed; not run: lock, design, ...

The whole run of signoff/otdr_vt.toml is recorded in section 4.

4. Whole run
============

The first whole run gave SIGNOFF FAIL on one item only. Every check passed,
and ``record`` stopped because runs/signoff.csv had no figures under the
name ``otdr_vt`` yet:

::

   signoff run signoff/otdr_vt.toml
   PASS  frozen       5 of 5 items passed, 228 s
   PASS  drc          3 of 3 items passed, 553 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for otdr_vt: run once with --record, and commit it
   SIGNOFF FAIL otdr_vt (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

It judged no DRC marker (60,871 markers in the 16 rules that stock blocks
break too) and a static drop of 1.907% (limit 2%), and it proved the
recovered netlist equivalent to the synthesized one.

A second whole run with ``--record`` wrote the 14 figures of ``otdr_vt`` to
runs/signoff.csv and gave SIGNOFF PASS with the same figures:

::

   signoff run signoff/otdr_vt.toml --record
   SIGNOFF PASS otdr_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make checks`` then ran on the recovered database (netlist, database and
the FF parasitics of the recovered run) and passed: the scan shift
simulation through all eight chains, the four-state reset check, the Vt mix
(4.0% SLVT, 90.0% RVT) and the SRAM clock lead at FF.
