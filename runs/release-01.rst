=====================================================
release-01: release bars and hand-off, release 1.0
=====================================================

This run was the release check of commit 6fce53a: one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty
build folder, beside the locked limits, followed by ``make handoff`` in the
same clone. Both sign-off runs applied the release bars, under which an open
item fails, and compared their figures with runs/signoff.csv as signoff-03
recorded them. No item is pending.

1. Steps
========

Each step is listed below with its run time from the make log. The sign-off
runs used 8 cores.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
layout              2:12      synthesis to detailed route, ECO, GDS
signoff-closed      19:56     SIGNOFF PASS otdr, 30 checks, release bars
checks              0:10      scan shift, four-state, Vt mix, SRAM clock lead
check-floorplan     0:07      all targets met
vt                  1:38      5,751 cells swapped to RVT
signoff-vt          21:49     SIGNOFF PASS otdr_vt, 31 checks, release bars
checks-vt           0:10      pass
total               46:02
make handoff        2:11      every view built, 24 check items passed
==================  ========  ================================================

The verdicts and the record comparison were:

::

   PASS  faults       8 of 8 items passed, 25 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otdr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       5 of 5 items passed, 248 s
   PASS  faults       8 of 8 items passed, 35 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otdr_vt: 31 passed; not applicable: antenna, rebuilt, levels

   check-views: 24 passed, 0 failed; figures in build/handoff/checks/views.txt

2. Repeatability
================

The final DEFs of the closed and the recovered macro were equal byte for
byte to those of signoff-03, and so were the abstract LEF, the three
Liberty views, the two standalone SDCs, the netlist and the views' check
report. The GDS files differ, in the time stamps that the writer puts into
them. Every figure of signoff-03 therefore stands for this run too, and the
README's table holds them.

``make check-views-bad`` ran afterwards on this run's views:

::

   caught lef_size: FAIL lef: size 196.452 x 131.760 um, database die 196.506 x 131.760 um
   caught lib_setup: FAIL lib SS func: 1 port checks more than 10.0 ps from sign-off, such as ref_valid max -24.5 ps (view +52.1, sign-off +76.6)
   caught sdc_port_open: FAIL sdc func: 2 ports or endpoints unconstrained, such as res_ready
   14 of 14 bad views caught

It took 6:50.

3. Not checked
==============

The antenna check is not applicable on ASAP7, which has no antenna rules,
and no hardened block or committed view is listed, so ``levels`` and
``rebuilt`` are not applicable either. DRC ran on a sample of the die's
windows, as the command draws them. Timing and power through the SRAMs rest
on their typical-only views and are estimates.
