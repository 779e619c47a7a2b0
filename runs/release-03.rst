=====================================================
release-03: release bars and hand-off, release 1.2
=====================================================

This run was the release check of release 1.2: ``make signoff
SIGNOFF_FLAGS=--release`` at commit b0804f2, in the clone of run signoff-05
after pulling the two commits that followed it (the crossing constraint
that names ACC_SAT's two spare flops, the patched design's flow SDC, the
record of signoff-05 and ``make picture`` for any database). It was
followed by ``make handoff`` and ``make check-views-bad`` in the same clone.
Both sign-off runs applied the release bars, under which an open item
fails, and compared their figures with runs/signoff.csv as signoff-05
recorded them. No item is pending.

1. Steps
========

Each step is listed below with its time from the make log. The sign-off
runs used 8 cores. The layout, the recovery and the change were up to date
but for the change, which the new constraint file made again.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
layout              0:01      up to date
base-parasitics     2:54      sign-off extraction of the 1.1 base
vt                  0:38      recovered 1.1 base, DEF equal to release-02's
eco                 1:02      the change on both bases again
signoff-closed      20:35     SIGNOFF PASS otdr, 31 checks, release bars
checks              0:30      scan shift, four-state, Vt mix, SRAM clock
                              lead, spares
check-floorplan     0:06      all targets met
signoff-vt          20:31     SIGNOFF PASS otdr_vt, 31 checks, release bars
checks-vt           0:30      pass
total               46:47
make handoff        1:57      every view built, 27 check items passed
check-views-bad     8:14      16 of 16 bad views caught
==================  ========  ================================================

::

   PASS  frozen       12 of 12 items passed, 181 s
   PASS  faults       12 of 12 items passed, 45 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otdr: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       12 of 12 items passed, 214 s
   PASS  faults       12 of 12 items passed, 61 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otdr_vt: 31 passed; not applicable: antenna, rebuilt, levels

   check-views: 27 passed, 0 failed; figures in build/handoff/checks/views.txt
   16 of 16 bad views caught

2. Repeatability
================

Every figure of the two reports equals that of signoff-05 (setup at SS
+25.96 and +12.82 ps, hold at FF +11.86 ps, TT leakage 1.336 and 1.324 mW,
174 and 173 nets rerouted, wire length 320,044 and 320,048 um). The
recovered 1.1 base's DEF equals release-02's byte for byte. The hand-off
views (abstract LEF, the three Liberty views, the two standalone SDCs and
the netlist) equal those that ``make handoff`` wrote after signoff-05 byte
for byte, and the abstract LEF equals those of release-01 and release-02.
The figures of signoff-05 therefore stand for this run.

3. Later commits
================

Commits after b0804f2 change documents, run records, the reason text of the
sign-off configurations' frozen sections, a comment of eco/eco.mk, and the
ring-node unit testbench inside eco/acc_sat.patch (design review R20 and
R24). None of them changes the RTL, the top-level testbench and its cases,
the constraints or the layout. The unit testbenches run in ``make ci`` and
``make eco-unit``, not in ``signoff run``.
