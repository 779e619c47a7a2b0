=====================================================
release-02: release bars and hand-off, release 1.1
=====================================================

This run was the release check of commit 66534bf, the 1.1 base with spare
cells: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with
an empty build folder, beside the locked limits, followed by ``make
handoff`` and ``make check-views-bad`` in the same clone. Both sign-off runs
applied the release bars, under which an open item fails, and compared
their figures with runs/signoff.csv as signoff-04 (closed) and vt-02
(recovered) recorded them. No item is pending.

1. Steps
========

Each step is listed below with its run time from the make log. The sign-off
runs used 8 cores.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
layout              1:19      synthesis to detailed route, ECO, GDS
signoff-closed      18:18     SIGNOFF PASS otdr, 30 checks, release bars
checks              0:22      scan shift, four-state, Vt mix, SRAM clock
                              lead, spares
check-floorplan     0:06      all targets met
vt                  0:38      5,799 cells swapped to RVT
signoff-vt          17:02     SIGNOFF PASS otdr_vt, 31 checks, release bars
checks-vt           0:21      pass
total               38:06
make handoff        1:40      every view built, 27 check items passed
==================  ========  ================================================

The verdicts and the record comparison were:

::

   PASS  faults       10 of 10 items passed, 48 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otdr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       5 of 5 items passed, 192 s
   PASS  faults       10 of 10 items passed, 49 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otdr_vt: 31 passed; not applicable: antenna, rebuilt, levels

   check-views: 27 passed, 0 failed; figures in build/handoff/checks/views.txt

2. Repeatability
================

The final DEFs and netlists of the closed and the recovered macro were equal
byte for byte to those of signoff-04 and vt-02, and so were the abstract
LEF, the three Liberty views, the two standalone SDCs, the hand-off netlist
and the views' check report. The SPEF files differ in their date line only,
and the GDS files in the time stamps that the writer puts into them. Every
figure of signoff-04 (closed) and vt-02 (recovered) therefore stands for
this run too, and the README's table holds them.

3. Footprint
============

The footprint check compares the abstract LEF with the footprint of
release 1.0, which tests/cases/footprint/release_1.0.txt holds as written
from the LEF of run release-01:

::

   PASS footprint: SIZE 196.506 BY 131.76, 119 pins and 165 pin shapes equal release_1.0.txt

Size, pin names, directions, uses, layers and every pin shape (the 24 M9
supply straps included) are those of release 1.0.

4. Bad views
============

``make check-views-bad`` ran afterwards on this run's views, with 16 cases,
two of them new in 1.1 (a pin moved by one M4 track, and ``ring_clk`` made a
virtual clock):

::

   caught lef_footprint_pin: FAIL footprint: base line missing: PIN res_last OUTPUT SIGNAL M4 196.422 87.744 1...
   caught lef_obstruction: FAIL lef: no obstruction over the whole die on M3
   caught lef_pin_edge: FAIL lef: 1 pins differ in their edges, such as ref_valid on south, not north
   caught lef_pin_layer: FAIL lef: 1 pins differ in their layers, such as bs_valid on M3, not M4
   caught lef_pin_name: FAIL lef: pin names differ: missing res_last, not in the database res_lst
   caught lef_size: FAIL lef: size 196.452 x 131.760 um, database die 196.506 x 131.760 um
   caught lib_clock_to_output: FAIL lib FF func: 2 port checks more than 10.0 ps from sign-off, such as res_va...
   caught lib_hold_arc: FAIL lib TT shift: bs_frame has no min arc in the view
   caught lib_missing: FAIL lib SS shift: no file build/handoff-dev/bad/lib_missing/otdr_ss.lib
   caught lib_setup: FAIL lib SS func: 1 port checks more than 10.0 ps from sign-off, such as ref_valid max -2...
   caught sdc_budget: FAIL sdc func: 17 port checks differ from sign-off at SS, such as max,ref_i[4] +111.4 ps...
   caught sdc_flop_unclocked: FAIL sdc func: 1 warnings while reading, such as [WARNING STA-0450] virtual cloc...
   caught sdc_port_open: FAIL sdc func: 2 ports or endpoints unconstrained, such as res_ready
   caught sdc_reset_open: FAIL sdc shift: 6 ports or endpoints unconstrained, such as ring_rst_n
   caught sdc_source: FAIL sdc func: reads other files or the sign-off helper: source /opt/signoff/sdc.tcl
   caught sdc_unmatched: FAIL sdc func: 4 warnings while reading, such as [WARNING STA-0349] instance 'u_ring_...
   16 of 16 bad views caught

The first FAIL line is printed for each case. In a trial of the case
sdc_flop_unclocked on the views of run spares-01 the check also printed the
new item, ``FAIL sdc func: check_setup: 196 unclocked register pins, such
as scan_lockup_6_1/CLK``. In this run the SDC check then stopped with an
error on that case, after its FAIL lines, because a virtual clock has no
source port. The check now skips clocks without a source, and on this run's
damaged view it printed the same FAIL lines and ended normally. The whole
sequence, from the clone's first synthesis to the last bad case, took
46:25.

5. Not checked
==============

DRC ran on a sample of the die's windows, as the command draws them, and LVS
traces metal to pins with the SRAMs as black boxes. All timing through the
SRAMs, and the SRAM power, rest on their typical-only views and are
estimates. No metal-only change was made on the spare cells.
