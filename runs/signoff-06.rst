===========================================================
signoff-06: release 1.2 with the testbench at any period
===========================================================

This run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit f056df4 with an empty build folder, beside the locked limits. It
is release 1.2 with the top-level testbench, model and case generator made
correct at any core period (specification, section 8.2), and it took
54 minutes 55 seconds on 8 cores for sign-off and 8 threads for the layout
tool. Both configurations gave SIGNOFF PASS. The run also showed that the
new testbench's longer lead-in before the workload lowered the power and
drop figures, which led to run signoff-07.

1. Results
==========

The sign-off lines of both configurations are below, from the make log.

::

   PASS  bench        16 of 16 items passed, 686 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  gatesim      24 of 24 items passed, 1307 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  faults       12 of 12 items passed, 106 s
   SIGNOFF PASS otdr: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS otdr_vt: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench check reported the ring clock applied at 10.01 ns and the core
clock at 1.0 ns. Gate-level simulation ran the new testbench on the
resynthesized and on the changed netlists from three random starts and
from all ones, 24 of 24 runs. Every step of ``make signoff`` passed, the
own checks on both changed databases included.

2. Layout
=========

The closed and recovered 1.1 bases and both changed databases were equal
byte for byte to those of run signoff-05 (final DEFs of ``otdr``,
``otdr_vt``, ``otdr_eco`` and ``otdr_vt_eco``, and the resynthesized
netlist), so every figure of the layout is signoff-05's: setup at SS
+26.0 ps closed and +12.8 ps recovered, hold at FF +11.9 ps, TT leakage
1.336 and 1.324 mW, wire length 320,044 and 320,048 um.

3. Power and drop
=================

Only the workload's power and the drop that follows from it changed, as
listed below from runs/signoff.csv and the reports.

==============================  ==============  ==============
Figure (closed macro)           signoff-05      signoff-06
==============================  ==============  ==============
Power on the workload at TT     77.92 mW        75.26 mW
Static drop, VDD                1.907%          1.856%
Static drop, VSS                1.615%          1.572%
==============================  ==============  ==============

Sign-off took the workload's activity over the whole run. The new
testbench starts line 0 of every case at 3 us, after the configuration,
where the old one started it at the first ring edge after the
configuration, so a longer quiet lead-in diluted the average. A check on
the same databases with the power window set to the workload's stimulus
and drain (``--only lock,design,bench,parasitics,power,ir``, in a working
folder) read 86.60 mW and failed the drop, with the activity counted from
3,000 to 18,868 ns of the run's 20,258 ns:

::

   FAIL  ir           1 of 2 items passed, 547 s
           fail drop/VDD: 2.0687 % (at most 2), 14.5 mV at u_bin_buffer.u_ram.u_macro (65.764, 65.808)

The figure of signoff-05 was diluted the same way by a shorter lead-in.
The worst point is the received-bin SRAM, whose power sign-off counts
twice (design review, R12): its Liberty power (3.10 mW in the power report)
plus the specified 3 mW. With the SRAMs at the specified power alone and
every other instance at sign-off's figure, the layout tool's drop analysis
on the same database read 1.10% on VDD and 0.95% on VSS, and 2.24% and
1.93% with the SRAMs counted as sign-off counts them. The testbench now
marks the workload's window, both configurations take the power over it,
and the own check ``make ir-macro-power`` judges the drop at the specified
SRAM power (commit 6f83ae3, run signoff-07).

4. Not run
==========

``make handoff`` was not run in this clone. The bench at 0.833 ns is not
part of ``make signoff``, and gate-level simulation did not run at that
period.
