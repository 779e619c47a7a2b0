=================================
Carpolite-OTDR Integration Notes
=================================

1 Design in the DSP top
=======================

The macro ``otdr`` is placed twice in the DSP top, once for each line port.
The two instances share their supplies and the two clocks. Each has its own
sample ports, result stream and node on the register ring, and each is reset
on its own.

The macro that the top integrates is release 1.2, the changed recovered
database of run signoff-05. Release 1.2 adds FLAGS bit 4, ACC_SAT, which tells
the host that a MAC lane accumulator saturated (Carpolite-OTDR Interface
document, section 6.3). It is a metal-only change on the base layers of
release 1.1: spare cells of that base are connected to the logic in the metal
and via layers, and no cell is added, removed, moved or resized (section 8).
The same change is made on the closed and on the Vt-recovered database of
release 1.1, and both sign off, the recovered one with the Vt mix met. The
ports, outline, pin positions and power grid are those of release 1.1, which
kept them from release 1.0, and the abstract LEF is the same file as in both.
The clock trees keep their cells, and 12 of their leaf nets each gain one
sink.

Run signoff-05 is a clean ``make signoff --record`` from a fresh clone of
commit 2b12b50. It builds the 1.1 databases again, makes the change on both
and signs them off, and ``make handoff`` then writes the views from the
changed recovered database. Every figure below comes from those hand-off
views (section 3), or from the sign-off of that database in run signoff-05.
A figure that signoff-05 did not measure names the run that made it. The
release run release-03 (commit b0804f2) repeated both sign-off runs under
the release bars, and its hand-off views equal those of signoff-05 byte for
byte, so every figure stands for it too. ``make handoff``
prints the view figures again into build/handoff/checks/views.txt, so they
can be renewed from a later database.

2 Placement
===========

2.1 Outline and orientation
---------------------------

The abstract is 196.506 x 131.760 um, the die of the routed database. The
outline is a rectangle of about 3:2 at 52% starting utilization, fixed at RTL
freeze, as the Carpolite-OTDR Specification, section 7.1, derives it.

ASAP7 allows R0, R180, MX and MY for a macro. The effect of each on the pin
edges is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Orientation
     - Reference pins (``ref_*``)
     - West and east edges
     - Use
   * - R0
     - north, 33.4 to 35.0 um from the west edge
     - backscatter, ``clk``, ``rst_n`` and scan inputs west; result stream,
       ring and ``scan_out`` east
     - yes
   * - MY
     - north, 161.5 to 163.1 um from the west edge
     - the two edges swap
     - yes
   * - MX
     - south
     - as R0, with every pin mirrored in y
     - no
   * - R180
     - south
     - the two edges swap
     - no

MX and R180 move the reference pins away from the slot that the DSP
floorplan gives them, so R0 and MY are the two orientations to use. The
instance whose backscatter source lies east of it is placed MY.

The pins sit on the M4 and M5 tracks (48 nm pitch, 12 nm offset) of the
macro's grid. The width is not a whole number of M5 pitches, so under MY
the north pins lie 30 nm, not 12 nm, past a multiple of 48 nm from the
instance's west edge. An MY instance is therefore placed 18 nm west of the
grid position that an R0 instance would take, so that its pins land on the
same tracks. The M4 pins of the west and east edges keep their y under MY.

Under MY the supply straps are mirrored too (section 6.1). The VDD straps then
lie 8.346 um plus a multiple of 8 um from the instance's west edge, and the
VSS straps 4.346 um plus a multiple of 8 um.

2.2 Pins
--------

The pins of orientation R0 are listed below by edge, from the abstract LEF.
The check of the LEF (section 3.4) prints the same spans.

.. list-table::
   :header-rows: 1
   :widths: 14 10 42 34

   * - Edge
     - Layer
     - Ports
     - Span (um, from the south-west corner)
   * - North
     - M5
     - ``ref_valid``, ``ref_i``, ``ref_q``
     - x 33.420 to 34.956
   * - West
     - M4
     - ``bs_valid``, ``bs_frame``, ``bs_i``, ``bs_q``
     - y 78.828 to 120.780
   * - West
     - M4
     - ``clk``, ``rst_n``
     - y 64.908 and 65.868
   * - West
     - M4
     - ``scan_en``, ``scan_in``
     - y 2.028 to 53.868
   * - East
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``
     - y 112.044 to 114.540
   * - East
     - M4
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
     - y 64.716 to 87.756
   * - East
     - M4
     - ``scan_out``
     - y 32.172 to 32.844

The west edge holds 37 pins, the north edge 17 and the east edge 63. Signals
inside the macro use M1 to M7, and the abstract blocks M1 to M9 over the
whole die, so the top routes nothing across the macro.

3 Timing views
==============

3.1 Views and how they are made
-------------------------------

``make handoff`` runs after ``make signoff`` and writes the views below into
build/handoff. It reads the changed recovered database
(build/otdr_vt_eco/6_final) and the parasitics that the database's sign-off
run extracted, which ``make signoff`` copies next to it. It builds and changes
no database, and stops if one is missing. In run signoff-03 it took 2 min 1 s
from a clean folder, with 8 threads for the layout tool, checks included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and source
   * - ``otdr.gds``
     - layout, the changed recovered database's GDS
   * - ``otdr.lef``
     - abstract with the signal pins on M4 and M5, the VDD and VSS straps on
       M9 as pins, and M1 to M9 blocked over the die, written by the layout
       tool from the database
   * - ``otdr.v``
     - final netlist with scan, fill, tap and spare cells
   * - ``otdr_ss.spef``, ``otdr_tt.spef``, ``otdr_ff.spef``
     - parasitics of the sign-off extraction, which is run once, so the
       three files are the same
   * - ``otdr_ss.lib``, ``otdr_tt.lib``, ``otdr_ff.lib``
     - one timing view for each corner, with the arcs of both modes
   * - ``otdr_1200_func.sdc``, ``otdr_1200_shift.sdc``,
       ``otdr_1000_func.sdc``, ``otdr_1000_shift.sdc``
     - one standalone constraint file for each speed grade and mode

Beside the views, build/handoff/reports holds each corner's clock arrivals
and build/handoff/checks the reports of the checks. The checks read the
report and timing tables of the database's sign-off run, which ``make
signoff`` copies to build/otdr_vt_eco/signoff, since a later run of that
configuration empties its own output folder.

Each timing view is written in a session that loads one corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output. The session reads the corner's parasitics and the
functional constraints with two kinds of line left out. The
``set_driving_cell`` lines go, because the model would count the clock pin's
driver into every arc and the top would count it again. The case analysis
on ``scan_en`` goes too, so that ``scan_en`` gets setup and hold arcs
against ``clk`` and ``ring_clk``. The arcs of a view are cell delays without
derate, so the top applies its 5% OCV to them as sign-off does.

Both modes share one view per corner, for two reasons. The top's sign-off
and OpenROAD's flows take one Liberty file for each corner of a macro, for
all modes. The arcs at the ports are also independent of the clock period.
A view written once from the shift constraints on the database of run vt-01
(clocks at 100 MHz, ``scan_en`` released) had the same arcs as the
functional view, and differed only in the minimum period of ``clk``, by
0.0003 ps. The shift arcs of ``scan_en``, ``scan_in`` and ``scan_out``
against ``clk`` and ``ring_clk`` are therefore in each view. The top's
constraints hold ``scan_en`` at 0 in its functional mode, which removes the
``scan_en`` arcs there.

The view sessions turn off the layout tool's model of gate inputs that
switch together, because sign-off's timer has no such model. With the model
on and ``scan_en`` held, flops that share one D net and one clock were taken
as one signal, and a gate fed by several of them was given the delay of an
edge that cannot occur. On the database of release 1.0, an SS view written
with ``scan_en`` held gave ``clk`` a minimum period 19.1 ps longer than the
released view (run views-01). With the model off, the views of release 1.1
gave the same minimum period whether ``scan_en`` was held or released, and
a held view differed from a released one only by the ``scan_en`` arcs. That
comparison was not repeated on release 1.2.

The SS view of release 1.2 gives ``clk`` a minimum period of 987.23 ps.
Sign-off's timer needs 987.18 ps, which is 1 ns less its +12.82 ps of setup
slack at SS, on the path into lane 5's new saturation flag. The period is
13.5 ps longer than in release 1.1, because the change's lane flags follow
the adders' late overflow selects through x1 RVT spare gates. The view gives
``ring_clk`` 819.29 ps at SS (747.98 ps in release 1.1), which matches
sign-off's worst full-cycle ``ring_clk`` path, from the ring reset
synchronizer to a status register, and lies far inside the 10 ns period.

3.2 Standalone constraints
--------------------------

The constraints of the modes count each port budget from the mean clock
arrival at the registers, through a helper of the sign-off command. The
standalone files are written by flow/handoff_sdc.tcl from the same constraint
files, with each port delay as a number against its clock port, and they
source nothing. The script reads a mode's constraints on the changed recovered
database at SS as sign-off does, and takes the register nearest the mean
arrival. A budget then counts from that register's late arrival for a ``-max``
delay and from its early arrival for a ``-min`` delay, as sign-off times it.
An input delay is the budget plus that arrival, and an output delay the budget
less it. Each file says so in its header.

Each speed grade has its own file for each mode, written at the grade's core
period. Each file is checked against the sign-off timing of the recovered
database under that grade's limits, in the configuration listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Files
     - Core period (ps)
     - Sign-off configuration
   * - ``otdr_1200_func.sdc``, ``otdr_1200_shift.sdc``
     - 833
     - ``otdr_1200_vt``
   * - ``otdr_1000_func.sdc``, ``otdr_1000_shift.sdc``
     - 1000
     - ``otdr_vt``

The clock insertion delays that the files assume are listed below. They are
taken at SS with the ``set_driving_cell`` lines of the constraints on the
clock ports.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Mean (ps)
     - Early (ps)
     - Late (ps)
   * - ``clk``
     - 408.8
     - 374.9
     - 442.7
   * - ``ring_clk``
     - 217.2
     - 198.2
     - 236.2

The clocks arrive earlier at TT and FF, so the numbers hold at SS only. Read
at SS on the hand-off netlist and SPEF, each file must give each port the
slack of its own grade's sign-off within 1 ps. The two files of release
1.2, at 1 ns, also gave the worst slack of sign-off (``func`` setup
+12.8 ps, ``shift`` setup +762.1 ps, hold +28.3 ps). At TT or FF the files
time the ports against the SS arrival, so the per-corner port timing for the
top comes from the views.

The files of release 1.2 also carried the two exceptions of its change. The
path from the ACC_SAT snapshot bit to its copy in the ring clock domain is
bounded at 1 ns without clock latency and has no hold check, as for the
other snapshot bits. The two exceptions name the spare flops that hold these
bits (``spare_ring_node_0_sdfhx1_1`` and ``spare_ring_node_0_sdfhx1_0``),
because the register patterns of the other crossing constraints do not match
them.

3.3 Port timing per corner
--------------------------

The port timing that the views give is listed below for each interface, with
the kit's BUFx2 driving each input and 5 fF on each output, the 5% OCV
derates of sign-off applied, and the clock pins driven by an ideal edge. A
setup or hold time counts from the clock edge at the macro's clock pin, and
a negative setup time lets data arrive after that edge. A clock-to-output
delay also counts from that edge. Each figure is the worst over the bits of
the interface.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - SS setup, hold (ps)
     - TT setup, hold (ps)
     - FF setup, hold (ps)
   * - ``ref_*`` in
     - -166.2, 276.6
     - -129.3, 201.3
     - -100.1, 156.9
   * - ``bs_*`` in
     - -165.0, 290.6
     - -126.5, 209.4
     - -98.9, 165.6
   * - ``res_ready`` in
     - 37.3, 306.6
     - 26.4, 214.8
     - 22.1, 162.3
   * - ``ring_in_*`` in
     - -18.7, 113.3
     - -18.3, 86.2
     - -16.5, 66.4
   * - ``scan_in`` in
     - -140.9, 295.7
     - -113.3, 213.4
     - -93.0, 164.8
   * - ``scan_en`` in
     - 1397.3, 291.6
     - 903.5, 209.5
     - 628.2, 164.8

The clock-to-output delays are listed below as the longest and the
shortest over the bits of each interface.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``res_*`` out
     - 508.7 to 640.3
     - 354.7 to 439.3
     - 267.0 to 327.7
   * - ``ring_out_*`` out
     - 307.6 to 392.3
     - 211.2 to 265.6
     - 156.3 to 194.0
   * - ``scan_out`` out
     - 508.7 to 714.2
     - 353.8 to 490.9
     - 267.1 to 365.0

At the specified budgets the views give the port slack below, next to
sign-off's in the functional mode at the corner where each check binds. The
inputs read up to 6.4 ps better in the views, because sign-off drives the
clock pin through a BUFx2 with a 5% derate, which the views leave to the
top's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Interface
     - SS setup, view / sign-off (ps)
     - FF hold, view / sign-off (ps)
   * - ``ref_*``
     - +62.4 / +56.9
     - +28.8 / +26.5
   * - ``bs_*``
     - +308.8 / +303.4
     - +20.1 / +17.9
   * - ``res_ready``
     - +52.7 / +47.4
     - +26.1 / +23.6
   * - ``res_*`` out
     - +300.8 / +301.1
     - +62.5 / +62.6
   * - ``ring_in_*``
     - +5283.3 / +5277.1
     - +16.8 / +14.1
   * - ``ring_out_*``
     - +5279.8 / +5280.2
     - +54.8 / +54.8
   * - ``scan_in``
     - +186.4 / +181.0
     - +21.4 / +19.0
   * - ``scan_out``
     - +176.9 / +177.5
     - +62.6 / +62.7

``res_ready`` has the least setup margin at SS, and ``ring_in_*`` the least
hold margin at FF. Sign-off holds ``scan_en`` constant in both modes, so it
does not time it. The only comparison for its arcs is the flat timing of the
hand-off netlist and SPEF at SS under the standalone shift constraints with
``scan_en`` released. That gives +3142.0 ps of setup slack and +54.3 ps of
hold slack, against +3147.7 ps and +60.0 ps in the SS view at the shift
budgets.

Against release 1.1, the setup and hold times of the functional inputs move
by 1.1 ps at most (the hold time of ``bs_*`` at FF), and the longest
clock-to-output of ``ring_out_*`` grows by 2.1 ps at SS. Every other
functional figure above moves by 0.2 ps or less, and no port slack by more
than 2.0 ps. The setup time of ``scan_en`` grows by 11.0 ps at SS.

The reset inputs have a setup arc to their clock in the views. Sign-off
bounds them instead by a 1 ns delay without clock latency to the first flop
of their synchronizers, with +927 ps of slack at SS, and a Liberty arc cannot
carry that bound. The top times the reset nets as asynchronous (section 5).

3.4 Checks of the views
-----------------------

``make handoff`` ends with ``make check-views``, which runs the checks below
and prints a PASS or FAIL line for each item. ``make check-views-bad`` gives
each check a damaged copy of a view, one damage for each case in
tests/cases/views_bad, and fails unless the check fails on each case. On the
views of run signoff-05 the 27 items passed, and on the same views in run
release-03 ``make check-views-bad`` caught all 16 damaged views in about 8
minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Items
   * - LEF
     - The size is the database's die, and the pin names are the database's.
       Each pin has the database's edge, layer and shapes. M1 to M7 are
       obstructed over the whole die.
   * - Footprint
     - The size, the 119 pins and their 165 shapes equal those of the
       release 1.0 abstract, kept in tests/cases/footprint.
   * - Liberty
     - The sign-off run judged the views' database. Each port's setup and
       hold slack lies within 10 ps of sign-off's at the same corner, in both
       modes at SS, TT and FF.
   * - SDC
     - The file sources nothing and names no helper or reference pin. The
       netlist, SPEF and SDC read without a warning. The only register clock
       pins without a clock are the tied clock pins of the 141 free spare
       flops, and no port or endpoint is unconstrained. Each port's slack lies
       within 1 ps of sign-off's at SS.

The damaged views are listed below by check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Damaged views
   * - LEF
     - size one site short, a pin renamed, a pin moved to another edge, a pin
       on another layer, the M3 obstruction left out
   * - Footprint
     - ``res_last`` moved by one M4 track from its release 1.0 place
   * - Liberty
     - a setup arc 30 ps too long, a clock-to-output 30 ps too short, a hold
       arc left out, a view missing
   * - SDC
     - the helper sourced, a name that matches nothing, a port without a
       delay, a budget 50 ps short, the reset inputs without their bound,
       ``ring_clk`` made virtual so that its flops have no clock

The Liberty check times each view in a harness netlist with sign-off's
record of the corner's constraints (clocks, uncertainty, derates, drivers
and loads). Its port budgets count from the early and late arrivals of the
register nearest the mean, measured from the bare clock pins in the view's
session. Sign-off's timing report lists each endpoint's worst path with its
startpoint. That gives each output's slack at the port, and each input's
slack at the endpoints whose worst path it starts. Where another startpoint
sets an endpoint's worst path, the listed figure lies above the input's
worst, so the difference shows as a miss and never as a pass. The 10 ps
allow for the clock pin's driver that sign-off counts (up to 6.4 ps at SS on
this database). The reset inputs are not compared.

The SDC check reads the hand-off netlist, which holds fill and tap cells.
The kit has no timing view for those, and the link reports each of them
once. These messages are the only ones that the check lets pass. It accepts
a register clock pin without a clock only on a spare flop whose clock pin is
on a tie net of its spare cluster. OpenSTA passes no clock through an ICG
whose scan enable is held at 1, so for the shift mode the check reads copies
of the kit's sequential libraries in which the ICG's condition on its clock
arcs is dropped, as sign-off does.

3.5 Clock insertion delay
-------------------------

The top balances its launch and capture flops to the mean clock arrival at
the macro's registers. The arrivals below are measured from the bare clock
pins, with an ideal edge, in the session of each view.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk`` mean, early to late (ps)
     - ``ring_clk`` mean, early to late (ps)
   * - SS
     - 390.0, 358.9 to 421.1
     - 186.2, 170.4 to 202.1
   * - TT
     - 275.4, 254.5 to 296.2
     - 130.9, 120.2 to 141.6
   * - FF
     - 210.2, 194.5 to 226.0
     - 99.4, 91.5 to 107.3

Early and late are the derated arrivals at the register nearest the mean. A
driver on the clock pin adds a delay and slows the edge, which raised the SS
mean of ``clk`` by 18.8 ps under the BUFx2 of the constraints (section 3.2).
The change adds 12 sinks to leaf nets of the trees, 11 on ``clk`` and one on
``ring_clk``, and the mean arrivals move by 0.3 ps at most against release
1.1.

The skew between the macro's registers is 129.1 ps at SS in the sign-off of
run signoff-05, against 45.8 ps in release 1.1. The ACC_SAT window register
sets it. It runs on a leaf of the ungated ``clk`` tree and gets its clock at
306.2 ps at SS, 82.7 ps before any other register, so its output passes five
spare buffers on its way to the snapshot bit to meet hold (Carpolite-OTDR
Specification, section 7.10). Without it the spread is 46.4 ps. The port
registers still lie within 22.3 ps of the mean arrival at SS (22.2 ps in
release 1.1).

4 What the macro expects of its neighbours
==========================================

The sample ports expect the following of the DSP:

* Backscatter samples exactly 4 cycles apart within a frame, with
  ``bs_frame`` on the first sample of every frame.
* At least 1,280 cycles from the last sample of one frame to the marker of the
  next, and frames of the length written to FRAME_BLOCKS (at least 17 blocks
  of 32 samples).
* One reference sample for each backscatter sample, in the same order, at
  the same cycle or up to 16 cycles (4 samples) ahead of it. A reference that
  comes later, or more than 4 samples ahead, causes slips, which SLIPS counts.

The reference port meets its 650 ps budget with about 57 ps of setup slack
at SS (section 3.3). If the top needs a register stage on the reference path
to meet 650 ps, it must add one to the backscatter path as well, or keep the
reference within the pairing rule above.

The result consumer may hold ``res_ready`` low at any time. A finished set
must be read out completely before the range-sum pass of a later frame
starts, or that frame's pass is dropped. With frames of 17 blocks at the
minimum gap, a set finishes 1,287 cycles after its last frame's last sample,
and bin 511 must leave within about 2,300 cycles after that for the next
frame to be added.

The register ring passes 3-byte packets between nodes, with a latency of 2
ring cycles in each node. The two instances are two nodes of the ring, and
the host addresses them by their hop count. The Carpolite-OTDR Interface
document, sections 4 to 6, gives the protocol and the registers.

From release 2.0 the core copies the configuration from its ring node in
the first cycle after each core reset, so the configuration written before
the reset stays in use. Releases 1.0 to 1.2 miss that copy when the ring
stores a write in the core cycle that ends at the core reset's release, and
the core then runs on its defaults while a read-back shows the written
values (Interface document, section 6.1). With release 1.2, the macro
integrated today, and the releases before it, the host must write the
configuration again after each core reset, with the packet sent after
``rst_n`` has gone high.

5 Clocks and resets
===================

``clk`` is the DSP datapath clock at 1.0 GHz and ``ring_clk`` the ring clock
at 100 MHz, asynchronous to it. Both run at 100 MHz in scan shift, from the
tester at one rate and phase. The macro contains its own clock trees,
balanced from the clock pins.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, in any order, because the macro synchronizes each in its own
domain. Their minimum lengths, from the Interface document, section 7.1, are
listed below. Both count clock edges, so both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_n``
     - 64 ``clk`` cycles
     - the synchronizer, the clock-gate latches, every pipeline, and 4 ring
       cycles for a status handshake in flight
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the synchronizer, the clock-gate latches, and the core's release of
       a pending acknowledge

A ring reset breaks the ring at this node while it lasts, and packets for
nodes further down are lost. The Interface document, section 7, gives the
behaviour of each reset. The top times the reset nets as asynchronous
inputs, with no hold check and a bound on their delay, as the macro's
constraints do inside it.

6 Power
=======

6.1 Supply pins
---------------

The macro's supply pins are its VDD and VSS straps on M9, 24 of each, 0.62 um
wide and 8 um apart for each net, with VDD and VSS 4 um apart. At R0 the VDD
straps are centred 4.16 um plus a multiple of 8 um from the west edge and the
VSS straps 8.16 um plus a multiple of 8 um, and they run from about y 2.1 to
129.6 um. M8 and M9 carry no signals. The macro has no M8 straps, but its
via stacks put M8 pads under each M9 strap, so the top's M8 and M9 must not
cross the macro except to join the M9 straps. The top's grid must connect to
every M9 strap of each instance, because sign-off feeds the drop analysis at
all of them.

6.2 Static drop
---------------

The static IR drop inside the macro is signed off at 2% per rail, measured
from its M9 pins. That 2% is the share of the DSP grid's budget that this
level takes. The drop from the DSP supply to the macro's pins belongs to the
top's share, and the two add at each cell of the macro. With the
workload's power taken over its stimulus and drain (run signoff-07), sign-off
reads 2.069% on VDD (14.5 mV at 0.7 V), worst at the received-bin SRAM, with
ideal supplies at the 24 pin straps of each net. That is over the 2%, and it
counts the SRAMs twice, as the specified 3 mW and 4 mW plus their Liberty's
power (about 61 mW for the ten SRAMs against the specified 31 mW). With the
SRAMs at the specified power alone the drop is 1.10% on VDD and 0.95% on
VSS (``make ir-macro-power``), which is the figure for the top's budget.
Runs before signoff-07 took the power over the whole testbench run, with
its configuration lead-in, and read 1.907% (signoff-05).

6.3 Power at TT
---------------

The sign-off of run signoff-05 gives the power below at TT, in the functional
mode, on the testbench's workload run (19.1 us with both clocks at their
functional rates). Every figure equals that of release 1.1 to the precision
given.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power (mW)
   * - Ten SRAMs (specified 31 mW and their Liberty clock-pin energy)
     - 56.6
   * - Standard cells: clock 4.4, sequential 11.3, combinational 5.5
     - 21.2
   * - Total
     - 77.8
   * - Leakage, included above (1.289 mW of it in the SRAMs)
     - 1.324

Activity comes from a run without cell delays, so glitch power is left out.
The changed closed database, which is not handed off, has 1.336 mW of
leakage at TT.

7 Scan
======

Full scan uses eight chains, from ``scan_in`` on the west edge to
``scan_out`` on the east edge, shifted at 100 MHz with ``scan_en`` high.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, starts and ends on
``clk`` flops, and holds the flops listed below. Every flop is a scan flop
with an inverted output, so the data invert at each stage, and a chain with
an odd number of stages returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Chain
     - Flops
     - Lockup latches
     - Returns data
   * - 0
     - 1,729
     - none
     - inverted
   * - 1, 2, 3
     - 1,726 each
     - none
     - true
   * - 4, 5
     - 1,727 each
     - none
     - inverted
   * - 6
     - 1,729
     - 2
     - inverted
   * - 7
     - 1,734
     - 2
     - true

The chains hold 13,824 flops. Each of the 12 flops that the change takes from
the spares is linked into a chain of its own clock in metal: four into chain
0, one into chain 5 and seven into chain 7. Chains 0, 5 and 7 are therefore
longer than in release 1.1 (1,725, 1,726 and 1,727 flops), and chains 5 and 7
now return their data with the opposite polarity. The closed and the recovered
database have the same chains, and the project's scan shift simulation on both
changed databases of run signoff-05 passed through all eight. The 141 free
spare flops (section 8) are in no chain. A chain crosses between the two
clocks only through a lockup latch, clocked by the launching domain and open
while its clock is low, and the first stage of a synchronizer is always
followed by its own second stage. In the shift mode of the sign-off of run
signoff-05 the crossings keep at least 4.5 ns of setup and 5.0 ns of hold
slack, as in release 1.1, so in shift the ``clk`` and ``ring_clk`` pins may
arrive up to 4.5 ns apart.

``scan_en`` also enables every clock gate, in both clock domains. It must be
held low and static in functional mode, because it is timed as a constant
there. In shift it has a setup time of 1,397 ps at SS against the clock pins
(section 3.3), well inside the 10 ns shift cycle.

The top may bring each instance's chains out separately, 16 chains in all,
or join them as eight chains of 3,452 to 3,468 flops, with instance A's
``scan_out[k]`` driving instance B's ``scan_in[k]``. Joined directly, the
link times from A's clock-to-output to B's hold time at FF, both the same as
in release 1.1: 267.1 ps less 164.8 ps less the 10 ps hold uncertainty
leaves 92.3 ps, so B's ``clk`` pin may arrive up to 92 ps after A's, plus the
wire delay of the link. Where the two instances' clock pins are farther
apart, a lockup latch clocked by A's clock goes between them.

8 Spare cells
=============

The base layers hold 51 clusters of spare cells, 816 cells in all (1.20% of
the 67,909 standard cells), which release 1.1 put in so that a fault found
after the base layers of the two instances are made can be mended by a
change to the metal and vias alone. Each cluster holds 16 RVT cells: two
inverters, a buffer, two NAND2 and two NOR2 gates, an AOI22, an OAI22, an
XOR2, an AND2, two scan flops, a flop with asynchronous set and reset, and
a tie-low and a tie-high cell. The clusters stand next to the logic that
they would change, and in run signoff-05, as in release 1.1, every standard
cell lies within 23.2 um of one. The Carpolite-OTDR Specification, section
7.9, gives their choice and placement.

Release 1.2 builds ACC_SAT from 69 of the spares, taken from 18 clusters: one
flag register with its logic at each MAC lane, the OR of the lane flags on its
way to the sequencer, and the window, snapshot and status bits and the FLAGS
read at the sequencer and the ring node. The Carpolite-OTDR Specification,
section 7.10, lists the logic and the clusters. The spares used and those left
free are listed below by type, from the spare check of run signoff-05.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - In the base
     - Used by 1.2
     - Free
   * - ``SDFHx1`` (scan flop)
     - 102
     - 12
     - 90
   * - ``DFFASRHQNx1`` (flop with set and reset)
     - 51
     - 0
     - 51
   * - ``INVx2``
     - 102
     - 12
     - 90
   * - ``BUFx2``
     - 51
     - 5
     - 46
   * - ``NAND2x1``
     - 102
     - 4
     - 98
   * - ``NOR2x1``
     - 102
     - 15
     - 87
   * - ``AND2x2``
     - 51
     - 9
     - 42
   * - ``AOI22x1``
     - 51
     - 11
     - 40
   * - ``OAI22x1``
     - 51
     - 1
     - 50
   * - ``XOR2x1``
     - 51
     - 0
     - 51
   * - ``TIELOx1``, ``TIEHIx1``
     - 102
     - 0
     - 102
   * - Total
     - 816
     - 69
     - 747

The 747 free spares keep their places and ties, and remain available for a
later metal change. The tie cells are counted as free, because the change uses
none of them as logic and they still tie the free inputs. The change took most
from the clusters of the sequencer and the ring node. ``spare_seq_0`` and
``spare_ring_node_0`` have no scan flop left, and ``spare_ring_node_0`` no
buffer or AOI22 either, so a later change there takes its registers from
``spare_seq_1`` (two scan flops free) or from the reset flops. The other 33
clusters are untouched.

Every input of a free spare is tied to the tie-low cell of its cluster, except
the set input of the reset flop, which is tied high. The clock pins of the 141
free spare flops are tied low as well, so they are no sinks of the clock
trees, and every free spare output is open. All 816 spares, used or not, are
fixed and marked dont_touch.

The spare check passed on both changed databases of run signoff-05: every
spare stands with the master and place that the clock-tree stage gave it, and
all 251 pins that the change's plan names are on their nets. The sign-off of
run signoff-05 gives all 816 spares 0.1 uW of leakage at TT, and the 69 used
ones draw 6.9 uW in all on the workload run, both included in section 6.3. A
check of the top for register clock pins without a clock will report the 141
free spare flops, and the SDC check of section 3.4 holds them as the only such
pins in the macro. The free spares cannot be observed from the scan chains, so
a stuck-at fault count of the top takes their faults as untestable. The 12
used flops are in the chains (section 7).

The spares went in after the clock trees were built, so the trees are those of
release 1.0. Run signoff-04 found 920 of their 926 cells where release 1.0 put
them. The change of release 1.2 adds, removes, moves and resizes no cell.
Sign-off's frozen check of run signoff-05 compared the changed databases with
the release 1.1 databases that the same run built, and found the base layers,
the pins and their order, the outline, the ports, and the masks M6 to M9 with
their vias unchanged. The masks M1 to M5 change, and the router rerouted 174
nets of the closed and 173 of the recovered database. The abstract LEF equals
that of releases 1.0 and 1.1 byte for byte, and the footprint check of section
3.4 passed, so the outline, the pins of section 2.2 and the supply straps of
section 6.1 are unchanged.

The timing views are new, because the change loads 12 leaves of the clock
trees, puts new logic in front of the port register ``ring_out_data[4]``
and reroutes nets on M1 to M5. Section 3.3 compares the port figures with
those of release 1.1, and section 3.5 the clock arrivals. A top timed with
the views of release 1.1 must be timed again with these, at SS and FF, hold
included.

9 Estimates
===========

The ASAP7 SRAMs used here have only a typical timing view and no layout. The
figures that rest on those views are estimates: the power and its SRAM part
(section 6.3), the static drop (section 6.2), the SRAMs' share of the leakage,
and the timing of paths inside the macro that pass through an SRAM, which
carries a 10% derate each way for it. The GDS holds the SRAMs as empty cells.
The port timing of section 3.3 does not pass through an SRAM, because each
input is captured by a flop and each output leaves from a flop.
