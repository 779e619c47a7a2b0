=================================================
signoff-02: first clean make signoff, ECO at 10 ps
=================================================

This run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 523f058 with an empty build folder. It built the closed macro from
the RTL through the new ECO stage, signed it off, ran the own checks, ran the
Vt recovery with its new floors, signed off the recovered macro and ran the
own checks on it. The clone stood apart from the locked limits, so the
``lock`` check was not applicable in both sign-off runs, and no fault was
planted yet (``faults`` not applicable).

1. Steps
========

Each step is listed below with its run time, as the make log gives it.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
layout              1:39      synthesis to detailed route, ECO, GDS
signoff-closed      17:18     SIGNOFF PASS otdr, 27 checks
checks              0:09      scan shift, four-state, Vt mix, SRAM clock lead
check-floorplan     0:07      pass
vt                  1:34      5,738 cells swapped to RVT
signoff-vt          14:38     SIGNOFF PASS otdr_vt, 28 checks
checks-vt           0:09      pass
total               35:33
==================  ========  ================================================

2. ECO stage
============

The routed database had no setup, slew or capacitance miss and no hold miss.
The stage padded the 100 hold ends under 10 ps whose setup slack exceeds
100 ps, each with one BUFx2, and routed their 200 nets again:

::

   eco before   setup 25.0 ps (TNS 0.0), hold 5.8 ps, misses of slew 0, capacitance 0, fanout 0
   eco: 100 hold ends under 10 ps have over 100 ps of setup slack
   eco: round 1 put a BUFx2_ASAP7_75t_R before 100 hold ends
   eco: 100 cells changed, 200 nets routed again
   eco after    setup 25.0 ps (TNS 0.0), hold 10.0 ps, misses of slew 0, capacitance 0, fanout 0

A first try with the general hold repair at a 10 ps margin on the same
database inserted 1,115 buffers and resized 254 cells for the same ends, so
the stage inserts one cell per end itself.

Sign-off read 8.5 ps of hold at FF, not 10 ps. The worst end was a scan link
into the block former:

::

   Startpoint: u_lane[7].u_mac.acc_4_i[6]$_DFF_P_
   Endpoint: u_block_former.received[21][5]$_DFFE_PP_
                                           0.0085   slack (MET)

The flow's extraction and the sign-off extraction disagree by a few ps. On
this database the flow read that end at 10.3 ps and sign-off at 8.5 ps, and
over the 9,908 hold ends under 25 ps the flow's slack lay between 2.9 ps
below and 3.6 ps above sign-off's. The hold target of the stage was raised
to 14 ps, 10 ps plus the largest difference (commit 6e50699). On this run's
routed database that pads 414 ends, and a copy of the sign-off extraction in
OpenROAD, which gave this run's 8.5 ps on its final database, then reads
12.5 ps of hold and 31.8 ps of setup.

3. Vt recovery
==============

The recovery kept the closed design's worst setup at SS and hold at FF as
its floors (section 7.8 of the specification). Against run vt-01, which used
floors of 10 ps and 5 ps on the database of signoff-01, the figures are
listed below. The slacks and leakage are the sign-off command's, the Vt mix
is that of the own check.

===============================  ==============  ==============  ==============
Figure                           signoff-01      vt-01           signoff-02
                                 closed          recovered       recovered
===============================  ==============  ==============  ==============
Setup at SS (ps)                 +32.2           +10.3           +32.4
Hold at FF (ps)                  +7.0            +7.0            +8.5
TT leakage (mW)                  1.338           1.325           1.327
SLVT share                       5.7%            4.0%            4.3%
RVT share                        80.3%           90.0%           88.9%
===============================  ==============  ==============  ==============

The closed database of this run leaked 1.338 mW at TT. The recovery with the
new floors saved 11.5 uW of it and gave up no slack. The 10 ps floor had
saved 12.3 uW for 22 ps of setup slack.

4. Figures
==========

The main figures of both sign-off runs are listed below.

=====================  ============  ============
Figure                 otdr          otdr_vt
=====================  ============  ============
Setup at SS (ps)       +32.2         +32.4
Hold at FF (ps)        +8.5          +8.5
Setup at TT (ps)       +149.1        +149.3
Hold at SS (ps)        +26.7         +26.3
Static drop            1.907%        1.907%
DRC markers judged     0             0
Router violations      0             0
Placed cells           67,459        67,459
Cell area (um2)        10,347        10,347
TT power (mW)          77.90         77.81
=====================  ============  ============

5. Not checked
==============

The lock was not compared and no fault was planted, because the clone had
no locked limits beside it and the fault entries landed after this commit.
The record in runs/signoff.csv was written by this run but not committed,
since the next run changed the ECO.
