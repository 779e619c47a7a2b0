=======================================================
signoff-03: clean make signoff with faults, ECO at 14 ps
=======================================================

This run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 6e50699 with an empty build folder, beside the locked limits. It
built the closed macro from the RTL through the ECO stage, signed it off,
ran the own checks and the floorplan check, ran the Vt recovery, signed off
the recovered macro and ran the own checks on it. Both sign-off runs gave
SIGNOFF PASS, with the lock compared and the eight planted faults caught.
Its figures are recorded in runs/signoff.csv.

1. Steps
========

Each step is listed below with its run time from the make log. Both sign-off
runs used 8 cores.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
layout              1:26      synthesis to detailed route, ECO, GDS
signoff-closed      19:08     SIGNOFF PASS otdr, 29 checks
checks              0:08      scan shift, four-state, Vt mix, SRAM clock lead
check-floorplan     0:07      all targets met
vt                  1:19      5,751 cells swapped to RVT
signoff-vt          19:01     SIGNOFF PASS otdr_vt, 30 checks
checks-vt           0:09      pass
total               41:17
==================  ========  ================================================

The verdicts were:

::

   PASS  faults       8 of 8 items passed, 17 s
   SIGNOFF PASS otdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       5 of 5 items passed, 213 s
   PASS  faults       8 of 8 items passed, 42 s
   SIGNOFF PASS otdr_vt: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` is not applicable in a run that writes the figures.

2. ECO stage
============

The routed database had no setup, slew, capacitance or hold miss. The stage
padded the 414 hold ends under 14 ps whose setup slack exceeds 100 ps with
one BUFx2 each, and routed their 828 nets again:

::

   eco before   setup 25.0 ps (TNS 0.0), hold 5.8 ps, misses of slew 0, capacitance 0, fanout 0
   eco: 414 hold ends under 14 ps have over 100 ps of setup slack
   eco: round 1 put a BUFx2_ASAP7_75t_R before 414 hold ends
   eco: 414 cells changed, 828 nets routed again
   eco after    setup 24.7 ps (TNS 0.0), hold 14.0 ps, misses of slew 0, capacitance 0, fanout 0

The sign-off figures before and after the stage are listed below. The
"before" column is signoff-01, whose routed database had no ECO stage. The
stage read the same figures (setup 25.0 ps, hold 5.8 ps in its own timing)
on the routed database of this run, of signoff-02 and of a route redone from
signoff-01's global route, so the three runs start from the same layout.

=====================  ============  ============  ============
Figure (closed)        signoff-01    signoff-02    signoff-03
=====================  ============  ============  ============
ECO hold target        none          10 ps         14 ps
Cells added            0             100           414
Hold at FF (ps)        +7.0          +8.5          +12.5
Setup at SS (ps)       +32.2         +32.2         +31.9
Cell area (um2)        10,340        10,347        10,370
=====================  ============  ============  ============

The worst hold path at FF is now a functional path into the received-bin
buffer's write register, with 12.5 ps:

::

   Startpoint: u_ref_fifo.entries[27][14]$_DFFE_PP_
   Endpoint: u_bin_buffer.write_data[29]$_DFF_P_

3. Vt recovery
==============

The recovery kept the closed design's worst setup at SS (31.8 ps in its own
timing) and hold at FF (12.5 ps) as its floors. The figures below come from
the two sign-off runs, and the Vt mix from the own check.

=====================  ============  ============
Figure                 otdr          otdr_vt
=====================  ============  ============
Setup at SS (ps)       +31.9         +32.3
Hold at FF (ps)        +12.5         +12.5
Setup at TT (ps)       +149.1        +149.1
Hold at SS (ps)        +26.7         +26.4
TT leakage (mW)        1.338         1.327
SLVT share             5.7%          4.3%
RVT share              80.4%         88.9%
=====================  ============  ============

The recovery took the standard cells' leakage at TT from 46.2 to 35.7 uW in
its own figures. The ten SRAMs give 1.289 mW of both totals. The worst setup
path of the recovered macro is a lane multiplier path:

::

   Startpoint: u_lane[3].u_mac.op_ref_i[1]$_DFF_P_
   Endpoint: u_lane[3].u_mac.prod_ii[22]$_DFF_P_

4. Figures
==========

Both levels share these figures: static drop 1.907% (limit 2%), 0 DRC
markers judged (60,873 in the rules that stock blocks break too), a global
route that ends 19 tracks over the adjusted capacity on 19 M2 gcell edges
with free tracks left (see the note under the table of runs/README.rst),
0 router violations, 67,773 placed cells with 10,370 um2 of cell area at 55.9% of the
core, 317,326 um of wire, register clock skew 46.9 ps, port skew 22.3 ps,
coverage 100% of lines and 99.5% of branches, mutants 30 of 30 and 19 of 20
in control logic (survivor 101 of the canceller, as before), and 24 of 24
gate-level runs. TT power on the workload is 77.93 mW closed and 77.84 mW
recovered, 56.6 mW of it the SRAMs' (an estimate from their typical view).

The worst path of each mode and corner, as sign-off timed it, is in
signoff-03/otdr/ and signoff-03/otdr_vt/ (written by scripts/worst_paths.py),
and the routed layout and its congestion in signoff-03/layout.png and
signoff-03/congestion.png (``make picture``).

5. Not checked
==============

DRC ran on a sample of the die's windows, as the command draws them, and LVS
traces metal to pins with the SRAMs as black boxes. All timing through the
SRAMs, and the SRAM power, rest on their typical-only views and are
estimates. The four-state check cannot see a missing reset on nine
registers that clear themselves while the clocks run during reset, and the
scan shift simulation takes only the chain lengths from the chain list.
