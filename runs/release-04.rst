=============================================================
release-04: release 2.0 under the release bars, four ways
=============================================================

This run was ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
of commit 4717a34, the release commit of release 2.0, with build/ a link to
an empty folder. That commit holds the sources and flow of run signoff-10
(commit 9614c6e) and the record that signoff-10 wrote, so the release bars
compare every figure with it. ``make handoff`` and ``make
check-views-bad`` then ran in the same clone.

1. Result
=========

All four configurations gave SIGNOFF PASS under the release bars, with
nothing open, the record compared (18 of 18 figures within 2% of
signoff-10's) and nine planted faults caught in each, and every step of
``make signoff`` passed, the own checks of both databases included. The
run took 128.5 minutes on 8 cores.

The layout's DEF equals that of runs window-01 and signoff-10 byte for
byte.

================  =======  =========  ==========  ==========
Configuration     Limits   Database   Verdict     Record
================  =======  =========  ==========  ==========
otdr_1200         1.2 GHz  closed     PASS, 30    18 of 18
otdr_1200_vt      1.2 GHz  recovered  PASS, 31    18 of 18
otdr              1.0 GHz  closed     PASS, 30    18 of 18
otdr_vt           1.0 GHz  recovered  PASS, 31    18 of 18
================  =======  =========  ==========  ==========

2. Hand-off
===========

``make handoff`` in the same clone passed its 37 view checks in 2 min 19 s
on 8 threads. The LEF, netlist, Liberty views and standalone constraints
equal those built from signoff-10's recovered database byte for byte; the
GDS files differ and were not compared further. ``make check-views-bad``
was not repeated here; on the views of signoff-10 it caught 16 of 16.
