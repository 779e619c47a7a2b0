===========================================================
signoff-07: release 1.2, power over the workload window
===========================================================

This run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 6f83ae3 with an empty build folder, beside the locked limits. It
differs from run signoff-06 in three things: the testbench prints the
times of the workload's line 0 and of the end of its drain, both sign-off
configurations take the workload's power between them, and the own checks
include the static drop with the SRAMs at their specified power
(``make ir-macro-power``). It took 56 minutes 11 seconds on 8 cores for sign-off and 8
threads for the layout tool.

1. Results
==========

Both configurations passed every check but the VDD drop, which is listed
in signoff/pending. The lines of the closed macro are below, from the make
log.

::

   PASS  bench        16 of 16 items passed, 234 s
   PASS  power        4 of 4 items passed, 864 s
           note: activity is counted from 3000 to 18868 ns of the run's 20258
   OPEN  ir           1 of 2 items passed, 1070 s
           fail drop/VDD: 2.0687 % (at most 2), 14.5 mV at u_bin_buffer.u_ram.u_macro (65.764, 65.808)
   PASS  gatesim      24 of 24 items passed, 1221 s
   PASS  faults       12 of 12 items passed, 92 s
   SIGNOFF OPEN otdr (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN otdr_vt (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, record

The four databases and the resynthesized netlist were equal byte for byte
to those of signoff-05 and signoff-06, so setup, hold, leakage, wire
length, the Vt mix and the frozen check are those of signoff-05. Every
step of ``make signoff`` passed, as a step that ends SIGNOFF OPEN counts
as passed.

2. Power and drop
=================

The figures are listed below for the closed macro, with the two earlier
runs on the same database.

=====================================  ===========  ===========  ===========
Figure                                 signoff-05   signoff-06   signoff-07
=====================================  ===========  ===========  ===========
Power window                           whole run    whole run    workload
Power on the workload at TT (mW)       77.92        75.26        86.60
Static drop, VDD (sign-off)            1.907%       1.856%       2.069%
Static drop, VSS (sign-off)            1.615%       1.572%       1.752%
Static drop, VDD (own, specified)      not run      not run      1.10%
Static drop, VSS (own, specified)      not run      not run      0.95%
=====================================  ===========  ===========  ===========

The recovered macro read 86.49 mW, the same 2.069% and 1.752%, and 1.10%
and 0.95% in the own check. The worst point of each net is at the
received-bin SRAM. Sign-off counts
each SRAM at its Liberty power plus the specified 3 or 4 mW, about 61 mW
for the ten SRAMs against the specified 31 mW (design review, R12), and it
fails the VDD drop by that alone. The own check sets each SRAM to its
specified power and every other instance to sign-off's workload figure
(power/instances.tsv of the run) and runs the layout tool's static drop
analysis with the supplies on the M9 straps:

::

   power: mode specified, 420192 rows, SRAMs 31.000 mW, total 56.310 mW
   drop: mode specified, VDD 7.720 mV, 1.1029%
   drop: mode specified, VSS 6.630 mV, 0.9471%
   pass drop: VDD and VSS within 2.0% with the SRAMs counted as specified

With the SRAMs counted as sign-off counts them (``IR_MODE=count``) the same
analysis reads 2.24% on VDD and 1.93% on VSS and fails, which is its
check on a bad input. The layout tool's analysis reads about 8% above
sign-off's on the same power (2.24% against 2.069%), so its figure at the
specified power is the higher of the two estimates. All drop figures rest on
the SRAMs' typical-only views and are estimates.

3. Not run
==========

``make handoff`` was not run in this clone. The views of signoff-06's clone
are equal to release 1.2's, and this run changed no database. The bench at
0.833 ns is not part of ``make signoff``.
