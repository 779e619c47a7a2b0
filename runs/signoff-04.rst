=======================================================
signoff-04: spare cells in the base layers
=======================================================

This run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit acebbbe with an empty build folder, beside the locked limits. It
is the first clean run of the 1.1 base, with clusters of spare cells put in
by the clock-tree stage (Carpolite-OTDR Specification, section 7.9). Both
sign-off runs gave SIGNOFF PASS, with the lock compared and ten planted
faults caught in each, two of them for the new spare-cell check. Its figures
are recorded in runs/signoff.csv. The recovered macro lost 0.6 ps of setup
against the closed one, so the recovery was run again with new floors in the
same build (section 4, run vt-02), and vt-02's figures replace the recovered
ones in runs/signoff.csv.

1. Steps
========

Each step is listed below with its run time from the make log. Both sign-off
runs used 8 cores.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
layout              1:26      synthesis to detailed route, ECO, GDS
signoff-closed      19:41     SIGNOFF PASS otdr, 29 checks
checks              0:28      scan shift, four-state, Vt mix, SRAM clock
                              lead, spares
check-floorplan     0:06      all targets met
vt                  1:36      6,349 cells swapped to RVT
signoff-vt          20:05     SIGNOFF PASS otdr_vt, 30 checks
checks-vt           0:30      pass
total               43:52
==================  ========  ================================================

The verdicts were:

::

   PASS  faults       10 of 10 items passed, 60 s
   SIGNOFF PASS otdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       5 of 5 items passed, 210 s
   PASS  faults       10 of 10 items passed, 52 s
   SIGNOFF PASS otdr_vt: 30 passed; not applicable: antenna, rebuilt, levels, record

2. Where the spares go in
=========================

The first build with spares (run spares-01, a ``make signoff`` in the
working checkout, not recorded) put them in after global placement, before
legalization. Both sign-off runs passed every check but ``record``, whose
wire length had moved by 2.8%, and the faults check caught 10 of 10. The
clock trees, however, were not those of release 1.0. The tree builder saw
another placement and built a shallower tree, and the ring cluster stood
where release 1.0 had its ``ring_clk`` root buffer:

================================  ===============  ===============
Figure                            release 1.0      spares-01
================================  ===============  ===============
``clk`` tree levels, nets         9, 855           8, 708
``clk`` latency (tree builder)    441.5-452.0 ps   365.8-380.3 ps
``ring_clk`` levels, nets         6, 40            4, 17
Clock latency (sign-off, SS)      408.3 ps         367.3 ps
Setup at SS (closed)              +31.9 ps         +26.1 ps
================================  ===============  ===============

A top that is balanced to the views of release 1.0 would have met a clock
41 ps earlier. The clock-tree stage therefore builds and repairs the trees
first and places the clusters afterwards, clear of every clock cell and
8 um from the first two tree levels below each clock port. In this run the
placement up to the tree equalled release 1.0's byte for byte, the tree
builder reported the same latencies (441.5 to 452.0 ps and 232.9 to
243.4 ps), and 920 of the 926 clock cells of the final database stand where
release 1.0 put them, with the same masters (six leaf buffers moved by one
site). Sign-off's clock latency at SS is 408.8 ps against 408.3 ps.

3. Spare cells
==============

The clock-tree stage placed 51 clusters, 43 by tile and unit and 8 for the
reach, after keeping 5 root cells clear:

::

   spares: 5 root cells of the clock trees kept clear
   spares: 43 clusters by tile and unit, 8 added for a reach of 23.0 um
   spares: 51 clusters, 816 cells (1.24% of 65929 placed cells)

The spare check passed on both databases:

::

   spare cells 816 in 51 clusters, 1.20% of 67909 standard cells
   pass placement: all 816 spares of the clock-tree stage stand with their masters and places
   pass fixed: every spare is fixed and dont_touch
   pass tied: every spare input is driven by a tie cell of its cluster
   pass unloaded: no spare output drives a load
   pass reach: every standard cell within 25.0 um of a cluster (worst 23.2 um, u_fft._16152_)

By unit region (the unit with most cells within 10 um of a cluster) the
clusters stand in the lanes (16), the FFT (8), the block former (9), the
canceller (4), the reference-bin FIFO (4), the sequencer (4), the CORDIC
(3), the range sum (2) and the broadcast (1). The cluster named after the
ring node counts in the sequencer's region, whose cells surround it. The
map is in signoff-04/spares.svg (``make picture``).

4. Cost against release 1.0
===========================

The figures of both databases are listed below against signoff-03, the run
that release 1.0 repeated. The recovered column is that of vt-02 (section
5).

=======================  ============  ============  ============  ============
Figure                   closed 1.0    closed 1.1    recov. 1.0    recov. 1.1
=======================  ============  ============  ============  ============
Placed cells             67,773        68,528        67,773        68,528
Cell area (um2)          10,370.1      10,487.3      10,370.1      10,487.3
Utilization              55.85%        56.33%        55.85%        56.33%
Wire length (um)         317,326       318,341       317,326       318,341
Global route overflow    19 on 19      19 on 18      19 on 19      19 on 18
Setup at SS (ps)         +31.9         +26.0         +32.3         +26.3
Hold at FF (ps)          +12.5         +11.8         +12.5         +11.8
Static drop, VDD         1.907%        1.907%        1.907%        1.907%
TT leakage (mW)          1.338         1.336         1.327         1.324
SLVT share               5.7%          5.4%          4.3%          3.9%
RVT share                80.4%         80.7%         88.9%         89.2%
=======================  ============  ============  ============  ============

The spares add 816 cells, and the ECO stage padded 372 hold ends against
414 in release 1.0, so the placed cells grew by 755 and the cell area by
117 um2 (0.48 points of utilization). Sign-off's table of instance power (power/instances.tsv of
the recovered run) gives the 816 spares 0.1 uW of leakage at TT. The overflow is that of
the global router (tracks over the adjusted capacity on M2 gcell edges with
free tracks left, as before), and detailed routing ended with no violation.

The setup loss of 5.9 ps comes from repair, not from the tree, which is
release 1.0's. The worst path is now a multiplier path of lane 2, at
+26.0 ps, which is not among the paths that release 1.0's setup report
lists:

::

   Startpoint: u_lane[2].u_mac.op_ref_q[1]$_DFF_P_
   Endpoint: u_lane[2].u_mac.prod_iq[22]$_DFF_P_

Six of its 28 cells differ from release 1.0. The repairs after the tree
sized four of them to another flavour or drive, moved an XNOR2 by one site,
and left the inverter ``_2678_`` 8.2 um from its release 1.0 place. Over the whole design 3,268 cells differ in master
or place. The hold loss of 0.7 ps is on a path into the received-bin
buffer's read address. Both stay within the requirements.

5. Vt recovery again (run vt-02)
================================

The first recovery of this run lost 0.6 ps of setup at SS: the closed macro
signed off at +25.96 ps and the recovered one at +25.34 ps. The recovery
keeps the closed worst setup as its floor, but its timer, the layout tool's
with its joint-input model on, read the closed worst setup as 25.13 ps. With
that model off (tools/view_timing.tcl) it reads 25.92 ps, and 25.16 ps on
the recovered database, where sign-off reads 25.34 ps. The recovery now
times with the model off. A first change (commit b1d29d2) also raised the
floors 0.5 ps above the closed figures. The closed design itself misses such
floors, so every batch was undone, and that run was stopped. The floors are
the closed figures again, and the 0.5 ps serves as a guard instead: no setup
end may come within 0.5 ps of the floor unless it was there in the closed
design, and such ends keep their closed slack (commit 63129b6). ``make vt``
and then ``make signoff-vt checks-vt SIGNOFF_FLAGS=--record`` ran in the
same build, on the same closed database and parasitics:

::

   vt: floors of setup 25.92 ps and hold 11.83 ps
   vt: 1 setup ends within 0.5 ps of the floor in the closed design
   vt: 5799 of 12583 cells swapped to RVT
   recovered  TT leakage 1.3223 mW, standard cells 0.0333 mW, macros 1.2890 mW
   recovered  setup 26.2 ps, hold 11.8 ps, slew misses 0, capacitance misses 0
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  faults       10 of 10 items passed, 58 s
   SIGNOFF PASS otdr_vt: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off run took 18:35. The figures of the three recoveries are listed
below.

=====================  ============  ============  ============
Figure (sign-off)      closed        signoff-04    vt-02
=====================  ============  ============  ============
Setup at SS (ps)       +25.96        +25.34        +26.29
Hold at FF (ps)        +11.83        +11.83        +11.83
TT leakage (mW)        1.336         1.323         1.324
SLVT, RVT share        5.4%, 80.7%   3.8%, 90.0%   3.9%, 89.2%
=====================  ============  ============  ============

vt-02 keeps setup and hold at least at the closed figures, for 0.9 uW less
saving than the first recovery. Its own checks passed (Vt mix, spares, scan
shift, four-state, SRAM clock lead).

6. Figures and pictures
=======================

Both levels share these figures: static drop 1.907% (limit 2%), 0 DRC
markers judged (61,304 in the rules that stock blocks break too), 0 router
violations, register clock skew 45.9 ps closed and 45.8 ps recovered, port
skew 22.2 ps, coverage 100%
of lines and 99.5% of branches, mutants 30 of 30 and 19 of 20 in control
logic (survivor 101 of the canceller, as before), and 24 of 24 gate-level
runs. TT power on the workload is 77.93 mW closed and 77.84 mW recovered,
56.6 mW of it the SRAMs'
(an estimate from their typical view).

The worst path of each mode and corner of the closed macro is in
signoff-04/otdr/ (scripts/worst_paths.py), and the routed layout, its
congestion and the spare map in signoff-04/layout.png,
signoff-04/congestion.png and signoff-04/spares.svg (``make picture``).

7. Not checked
==============

DRC ran on a sample of the die's windows, as the command draws them, and LVS
traces metal to pins with the SRAMs as black boxes. All timing through the
SRAMs, and the SRAM power, rest on their typical-only views and are
estimates. No metal-only change was made on the spares, so their use is
described but not shown. The spare cells' own pins are not observable, and
the project has no stuck-at fault figure that would count them.
