=================================
Carpolite-OTDR Integration Notes
=================================

1 Design in the DSP top
=======================

The macro ``otdr`` is placed twice in the DSP top, once for each line port.
The two instances share their supplies and the two clocks. Each has its own
sample ports, result stream and node on the register ring, and each is reset
on its own.

The macro that the top integrates is release 2.0, one macro for two speed
grades. It is built at 833 ps and signed off against the limits of both
grades, as ``otdr_1200`` (closed) and ``otdr_1200_vt`` (recovered) with
``clk`` at 833 ps for the 1.2 GHz grade, and as ``otdr`` and ``otdr_vt`` with
``clk`` at 1,000 ps for the 1.0 GHz grade. The recovered database is handed
off, and the top takes the same layout, netlist and timing views at either
grade. Only the standalone constraints differ (section 3.2).

Run signoff-10 is the whole sign-off of release 2.0. From a clean clone of
commit 9614c6e, ``make signoff SIGNOFF_FLAGS=--record`` built both databases
and gave SIGNOFF PASS in all four configurations, with the project's own
checks passing on both databases. ``make handoff`` at commit 4717a34 then
wrote the views from the recovered database of that run and from its
sign-off extraction, and its 37 view checks passed (section 3.4). Every
figure below comes from those views and the reports of their checks, or from
the sign-off and the own checks of run signoff-10. Where a figure is
computed from others, the text says how. ``make handoff`` prints the view
figures into build/handoff/checks/views.txt, so they can be renewed from a
later database.

Release 2.0 is a new implementation on new base layers, with the result words
of release 1.2 bit for bit. For the top it differs from release 1.2 as
follows. Its Liberty views and standalone constraints are new, so a top
timed with those of release 1.2 must be timed again at SS and FF, hold
included. Each MAC lane has one more pipeline stage (Carpolite-OTDR
Specification, section 11.3), so lane writes, ACC_WRITES and ACC_SAT come
one cycle later after the samples (Carpolite-OTDR Interface document,
section 6.3). The configuration copy after a core reset is fixed (section
4). The signal pins and the outline are those of release 1.2, and the
abstract has 15 more M9 strap pins (section 6.1).

The ring node of release 2.0 and earlier releases sets its configuration
registers to the defaults and clears the update toggle when a ring reset
takes effect. With the toggle at 1 the core then copies the defaults at
once, so a frame that starts while the ring is in reset uses them, and if
that point comes up to about 6 core cycles after a core reset ends, the
copy restarts the CFG_VALID count, and markers up to about 14 cycles after
the core's release are dropped. With the toggle at 0 the registers change with no
flip, and if that meets the core's first copy after its reset the copy can
be torn until the ring leaves reset. A top that carries release 2.0 keeps
the assertion of ``ring_rst_n`` at least 3 ``ring_clk`` cycles away from
the release of ``rst_n``, which avoids the last two, and treats a ring
reset as taking the defaults when it starts. The sources after commit
5e6cb59 mend the ring node (Interface document, sections 7.3 and 7.4).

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

Under MY the supply straps are mirrored too (section 6.1). The VDD grid
straps then lie 8.346 um plus a multiple of 8 um from the instance's west
edge, and the VSS grid straps 4.346 um plus a multiple of 8 um. The straps
that release 2.0 adds over the SRAMs lie 2 um west of a grid strap of their
own net under MY, at 6.346 um (VDD) and 2.346 um (VSS) plus a multiple of
8 um.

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
whole die, so the top routes nothing across the macro. The signal pins are
those of releases 1.0 to 1.2. The footprint check (section 3.4) holds every
pin shape of the abstract to that of release 1.0, except the 15 M9 straps
that release 2.0 adds (section 6.1).

3 Timing views
==============

3.1 Views and how they are made
-------------------------------

``make handoff`` runs after ``make signoff`` and writes the views below into
build/handoff. It reads the recovered database (build/otdr_vt/6_final) and
the parasitics that sign-off of ``otdr_1200_vt`` extracted from it, which
``make signoff`` copies next to the database. It builds and changes no
database, and stops if one is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and source
   * - ``otdr.gds``
     - layout, the recovered database's GDS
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
     - one timing view for each corner, with the arcs of both modes, used
       at either grade
   * - ``otdr_1200_func.sdc``, ``otdr_1200_shift.sdc``,
       ``otdr_1000_func.sdc``, ``otdr_1000_shift.sdc``
     - one standalone constraint file for each speed grade and mode

Beside the views, build/handoff/reports holds each corner's clock arrivals
and build/handoff/checks the reports of the checks. The checks read the
report and timing tables of the database's sign-off runs, which ``make
signoff`` copies to build/otdr_vt/signoff, since a later run of a
configuration empties its own output folder.

Each timing view is written in a session that loads one corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output. The session reads the corner's parasitics and the
functional constraints with two kinds of line left out. The
``set_driving_cell`` lines go, because the model would count the clock pin's
driver into every arc and the top would count it again. The case analysis
on ``scan_en`` goes too, so that ``scan_en`` gets setup and hold arcs
against ``clk`` and ``ring_clk``. The arcs of a view are cell delays without
derate, so the top applies its 5% OCV to them as sign-off does. The view
sessions also turn off the layout tool's model of gate inputs that switch
together, because sign-off's timer has no such model.

Both modes share one view per corner, because the top's sign-off and
OpenROAD's flows take one Liberty file for each corner of a macro, and the
arcs at the ports do not depend on the clock period. The check of section
3.4 holds each view within 10 ps of sign-off's port slack in both modes.
The top's constraints hold ``scan_en`` at 0 in its functional mode, which
removes the ``scan_en`` arcs there.

The SS view gives ``clk`` a minimum period of 823.59 ps. Sign-off's timer
needs 823.43 ps at SS, which is 833 ps less the +9.57 ps of setup slack of
``otdr_1200_vt``, on a path inside the canceller. The view gives
``ring_clk`` 810.93 ps at SS, far inside its 10 ns period.

3.2 Standalone constraints
--------------------------

The constraints of the modes count each port budget from the mean clock
arrival at the registers, through a procedure of the sign-off command. The
standalone files are written by flow/handoff_sdc.tcl from the same constraint
files, with each port delay as a number against its clock port, and they
source nothing. The script reads a mode's constraints on the recovered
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
     - 1,000
     - ``otdr_vt``

The clock insertion delays that the files assume are listed below, from
their headers. They are taken at SS with the ``set_driving_cell`` lines of
the constraints on the clock ports (a BUFx2 of the kit). The arrivals do not
depend on the period, so the four files assume the same.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - Mean (ps)
     - Early (ps)
     - Late (ps)
     - Register nearest the mean
   * - ``clk``
     - 239.7
     - 221.0
     - 258.5
     - ``u_seq.st_frames_dropped[2]``
   * - ``ring_clk``
     - 132.7
     - 121.9
     - 143.5
     - ``u_ring_node.status_ring[95]``

The clocks arrive earlier at TT and FF, so the port delays hold at SS only,
and the per-corner port timing for the top comes from the views. Read at SS
on the hand-off netlist and SPEF, each file gives each port the slack of its
own grade's sign-off within 1 ps. The worst slacks of the four files are
listed below, and each setup figure equals sign-off's worst at SS for its
grade and mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - File
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Sign-off setup (ps)
   * - ``otdr_1200_func.sdc``
     - +9.6
     - +15.9
     - +9.6
   * - ``otdr_1200_shift.sdc``
     - +588.4
     - +15.9
     - +588.4
   * - ``otdr_1000_func.sdc``
     - +176.6
     - +15.9
     - +176.6
   * - ``otdr_1000_shift.sdc``
     - +755.4
     - +15.9
     - +755.4

Sign-off's hold slack at SS is +16.0 ps in both grades. The crossing bounds
and the reset inputs' bound are one core period in each file, 833 ps or
1,000 ps, counted without clock latency and with no hold check.

3.3 Port timing per corner
--------------------------

The port timing that the views give is listed below for each interface, with
the kit's BUFx2 driving each input and 5 fF on each output, the 5% OCV
derates of sign-off applied, and the clock pins driven by an ideal edge. A
setup or hold time counts from the clock edge at the macro's clock pin, and
a negative setup time lets data arrive after that edge. A clock-to-output
delay also counts from that edge. Each figure is the worst over the bits of
the interface. The figures are those that the Liberty check printed for
each view (section 3.4), and the ``scan_en`` arcs are taken with its case
analysis released.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - SS setup, hold (ps)
     - TT setup, hold (ps)
     - FF setup, hold (ps)
   * - ``ref_*`` in
     - -104.2, 175.5
     - -82.3, 138.9
     - -72.1, 118.9
   * - ``bs_*`` in
     - -25.8, 132.8
     - -37.8, 115.6
     - -42.5, 106.2
   * - ``res_ready`` in
     - 90.4, 131.7
     - 39.9, 106.0
     - 27.1, 95.7
   * - ``ring_in_*`` in
     - 56.3, 25.8
     - 23.7, 30.5
     - 7.9, 33.1
   * - ``scan_in`` in
     - -21.2, 144.6
     - -35.1, 120.6
     - -45.0, 109.2
   * - ``scan_en`` in
     - 1645.0, 137.9
     - 1079.8, 113.2
     - 763.7, 103.9

The clock-to-output delays are listed below as the shortest, from the early
paths, and the longest, from the late paths, over the bits of each
interface.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``res_*`` out
     - 355.0 to 478.3
     - 257.8 to 337.3
     - 202.5 to 259.1
   * - ``ring_out_*`` out
     - 310.8 to 401.0
     - 220.9 to 277.3
     - 169.1 to 207.9
   * - ``scan_out`` out
     - 347.1 to 478.8
     - 253.1 to 337.8
     - 199.8 to 261.1

At the specified budgets the views give the port slack below in the
functional mode, next to sign-off's at the corner where each check binds.
At 833 ps the view's slack is the Liberty check's against sign-off's
constraints of ``otdr_1200_vt``. The arcs do not depend on the period, and
at 1,000 ps the capture edge of a ``clk`` port comes 167 ps later while its
budget stays, so each setup slack of a ``clk`` port grows by 167.0 ps. A scan
port grows by 83.5 ps, because its budget is half the period, and the ring
ports and every hold slack stay. The view's column at 1,000 ps is computed so
from the one at 833 ps. Sign-off's figures of ``otdr_vt`` show exactly the
same steps on every port, and its hold slack equals that of
``otdr_1200_vt``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Interface
     - SS setup at 833 ps, view / sign-off (ps)
     - SS setup at 1,000 ps, view / sign-off (ps)
     - FF hold, view / sign-off (ps)
   * - ``ref_*``
     - +13.2 / +10.1
     - +180.2 / +177.1
     - +4.6 / +2.7
   * - ``bs_*``
     - +189.4 / +186.3
     - +356.4 / +353.3
     - +15.8 / +13.9
   * - ``res_ready``
     - +15.3 / +12.6
     - +182.3 / +179.6
     - +30.1 / +27.9
   * - ``res_*`` out
     - +111.2 / +110.0
     - +278.2 / +277.0
     - +61.5 / +61.7
   * - ``ring_in_*``
     - +5291.0 / +5286.3
     - +5291.0 / +5286.3
     - +27.2 / +25.1
   * - ``ring_out_*``
     - +5187.9 / +5188.1
     - +5187.9 / +5188.1
     - +89.9 / +90.0
   * - ``scan_in``
     - +167.9 / +164.9
     - +251.4 / +248.4
     - +12.8 / +10.8
   * - ``scan_out``
     - +144.2 / +143.3
     - +227.7 / +226.8
     - +58.8 / +58.9

The reference port has the least margin, in setup at SS and in hold at FF.
The inputs read up to 5.0 ps better in the views, because sign-off drives
the clock pin through a BUFx2 with a 5% derate, which the views leave to the
top's clock tree. Sign-off holds ``scan_en`` constant in both modes, so it
does not time it. The only comparison for its arcs is the flat timing of the
hand-off netlist and SPEF at SS under the standalone shift constraints of
either grade with ``scan_en`` released. That gives +3082.7 ps of setup slack
and +51.3 ps of hold slack, against +3085.8 ps and +54.5 ps in the SS view
at the shift budgets.

The reset inputs have a setup arc to their clock in the views. Sign-off
bounds them instead by one core period without clock latency to the first
flop of their synchronizers, with +769.4 ps of slack at SS at 833 ps and
+936.4 ps at 1,000 ps, and a Liberty arc cannot carry that bound. The top
times the reset nets as asynchronous (section 5).

3.4 Checks of the views
-----------------------

``make handoff`` ends with ``make check-views``, which runs the checks below
and prints a PASS or FAIL line for each item. On the views of run
signoff-10 the 37 items passed and none failed: 4 of the LEF, 1 of the
footprint, 12 of the Liberty views (two for each corner and mode) and 20 of
the constraints (five for each grade and mode). ``make check-views-bad``
gives each check a damaged copy of a view, one damage for each case in
tests/cases/views_bad, and fails unless the check fails on each case. On
the views of run signoff-10 it caught all 16 damaged views, and ``make
handoff`` with its checks took 1 min 52 s on 4 threads.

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
     - The size, the 119 pins and their 180 shapes equal those of the
       release 1.0 abstract, kept in tests/cases/footprint, with the 15
       changes listed in tests/cases/footprint/release_2.0_changes.txt.
   * - Liberty
     - The sign-off run judged the views' database. Each port's setup and
       hold slack lies within 10 ps of that of ``otdr_1200_vt`` at the same
       corner, in both modes at SS, TT and FF (224 checks each).
   * - SDC
     - The file sources nothing and names no sign-off procedure or
       reference pin. The netlist, SPEF and SDC read without a warning. The
       only register clock pins without a clock are the tied clock pins of
       the 195 spare flops, and no port or endpoint is unconstrained. Each
       port's slack lies within 1 ps of its own grade's sign-off at SS (226
       checks each).

The footprint's listed changes are the 15 M9 straps that release 2.0 adds,
a second strap of each supply net over every SRAM, and each is listed with
that cause (Carpolite-OTDR Specification, sections 7.4 and 11.5). The signal
pins are unchanged. The damaged views are listed below by check.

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
     - the sign-off procedure sourced, a name that matches nothing, a port
       without a delay, a budget 50 ps short, the reset inputs without their
       bound, ``ring_clk`` made virtual so that its flops have no clock

The Liberty check times each view in a harness netlist with sign-off's
record of the corner's constraints (clocks, uncertainty, derates, drivers
and loads). Its port budgets count from the early and late arrivals of the
register nearest the mean, measured from the bare clock pins in the view's
session. Sign-off's timing report lists each endpoint's worst path with its
startpoint. That gives each output's slack at the port, and each input's
slack at the endpoints whose worst path it starts. Where another startpoint
sets an endpoint's worst path, the listed figure lies above the input's
worst, so the difference shows as a miss and never as a pass. The 10 ps
allow for the clock pin's driver that sign-off counts (up to 5.0 ps on this
database). The reset inputs are not compared.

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
pins, with an ideal edge, in the session of each view (the hand-off's
clock arrival reports).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk`` mean, early to late (ps)
     - ``ring_clk`` mean, early to late (ps)
   * - SS
     - 218.6, 200.7 to 236.5
     - 110.5, 102.1 to 118.9
   * - TT
     - 168.9, 155.8 to 181.9
     - 87.1, 80.6 to 93.5
   * - FF
     - 141.7, 131.0 to 152.4
     - 74.7, 69.2 to 80.1

Early and late are the derated arrivals at the register nearest the mean. A
driver on the clock pin adds a delay and slows the edge. Under the BUFx2 of
the constraints the SS mean rises by 21.1 ps for ``clk`` and by 22.2 ps for
``ring_clk``, the difference between the arrivals of section 3.2 and those
above. The arrivals are the same at both grades.

In the sign-off of run signoff-10 the skew between the macro's ``clk``
registers is 34.8 ps at SS, and the 184 port registers of ``clk`` lie within
11.9 ps of the mean arrival at SS, 9.4 ps at TT and 8.3 ps at FF. The 18 port
registers of ``ring_clk`` lie within 4.9 ps of theirs.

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

The reference port meets its 650 ps budget with +10.1 ps of setup slack at
SS at 833 ps, +177.1 ps at 1,000 ps, and +2.7 ps of hold slack at FF in the
sign-off of run signoff-10 (section 3.3). If the top needs a register stage
on the reference path to meet 650 ps, it must add one to the backscatter
path as well, or keep the reference within the pairing rule above.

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

The core copies the configuration from its ring node in its first cycle out
of every core reset, so the configuration written before the reset stays in
use, and so does a write that the ring stores during the reset (Interface
document, section 6.1). The host need not write the configuration again
after a core reset. A ring reset alone keeps the configuration in use while
it lasts, and the defaults apply from its end. A core reset that ends while
the core sees the ring in reset leaves the core on its own defaults, and one
that ends earlier keeps the values written before the ring reset until the
ring's release (Interface document, sections 7.3 and 7.4). Releases 1.0 to 1.2 keep
a fault here. They miss the copy when the ring stores a write in the core
cycle that ends at the core reset's release, and the core then runs on its
defaults while a read-back shows the written values. A top that still
carries one of those releases must write the configuration again after each
core reset, with the packet sent after ``rst_n`` has gone high.

5 Clocks and resets
===================

``clk`` is the DSP datapath clock, at 1.2 GHz (833 ps) for the 1.2 GHz grade
and at 1.0 GHz for the 1.0 GHz grade. ``ring_clk`` is the ring clock at
100 MHz, asynchronous to it. Both run at 100 MHz in scan shift, from the
tester at one rate and phase. The macro contains its own clock trees,
balanced from the clock pins.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, in any order, because the macro synchronizes each in its own
domain. At power-on both must be asserted. Their minimum lengths, from
the Interface document, section 7.1, are listed below. Both clocks must run
at all times, resets included.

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

The 64 core cycles span 53.3 ns at 833 ps (5.3 ring cycles) and 64 ns at
1,000 ps, more than the 4 ring cycles that they must cover. After a core
reset the configuration in use is the one written before it (section 4). A
ring reset breaks the ring at this node while it lasts, and packets for
nodes further down are lost. The Interface document, section 7, gives the
behaviour of each reset. The top times the reset nets as asynchronous
inputs, with no hold check and a bound on their delay, as the macro's
constraints do inside it.

6 Power
=======

6.1 Supply pins
---------------

The macro's supply pins are its VDD and VSS straps on M9, 31 of VDD and 32 of
VSS, each 0.62 um wide and running from about y 2.1 to 129.6 um. The grid
straps are 24 of each net, 8 um apart for each net, with VDD and VSS 4 um
apart. At R0 the VDD grid straps are centred 4.16 um plus a multiple of 8 um
from the west edge and the VSS grid straps 8.16 um plus a multiple of 8 um,
as in release 1.2. Over every SRAM release 2.0 adds a second strap of each
net 2 um east of one of its own, so that each SRAM is fed through twice as
many via stacks (Carpolite-OTDR Specification, sections 7.4 and 11.5). The 15
added straps are listed below by their centres at R0, from the footprint's
list of changes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Net
     - Straps
     - Centre x at R0 (um)
   * - VDD
     - 7
     - 62.16, 78.16, 102.16, 126.16, 142.16, 182.16, 190.16
   * - VSS
     - 8
     - 66.16, 74.16, 82.16, 98.16, 122.16, 146.16, 178.16, 186.16

M8 and M9 carry no signals. The macro has no M8 straps, but its via stacks
put M8 pads under each M9 strap, so the top's M8 and M9 must not cross the
macro except to join the M9 straps. The top's grid must connect to every M9
strap of each instance, the added ones included, because sign-off feeds the
drop analysis at all of them (31 VDD and 32 VSS pin shapes).

6.2 Static drop
---------------

The static IR drop inside the macro is signed off at the specification's
limit of 2% per rail, measured from its M9 pins. That 2% is the share of the
DSP grid's budget that this level takes. The drop from the DSP supply to the
macro's pins belongs to the top's share, and the two add at each cell of the
macro. Sign-off takes the power of the workload at each grade's clock, with
ideal supplies at the pin straps, and counts each SRAM twice, at its
specified power plus its Liberty power. The own check (``make
ir-macro-power``) takes the SRAMs at their specified power alone, which is
the figure for the top's budget. The drop of run signoff-10 on the recovered
database is listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Static drop, run signoff-10
     - VDD
     - VSS
   * - Sign-off at 833 ps (``otdr_1200_vt``)
     - 1.366% (9.56 mV)
     - 0.883% (6.18 mV)
   * - Sign-off at 1,000 ps (``otdr_vt``)
     - 1.143% (8.00 mV)
     - 0.739% (5.17 mV)
   * - Own check, SRAMs at 3.6 and 4.8 mW
     - 1.00% (7.03 mV)
     - 0.83% (5.82 mV)

Sign-off's worst point lies at the received-bin SRAM, at (65.764, 65.808)
um, on both rails and at both clocks. The own check ran with the SRAMs at
the 1.2 GHz grade's 3.6 and 4.8 mW (37.2 mW for the ten, 72.2 mW in all),
the higher of the two grades, and was not run at the 1.0 GHz grade's 3 and
4 mW.

6.3 Power at TT
---------------

The sign-off of run signoff-10 gives the power below for the recovered
database at TT, in the functional mode, over the testbench's workload
(13.23 us at 833 ps and 15.87 us at 1,000 ps). The standard cells' part is
the total less the SRAMs, and it is the sum of sign-off's clock, sequential
and combinational power.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - At 833 ps (mW)
     - At 1,000 ps (mW)
   * - Ten SRAMs, specified power and their Liberty power
     - 73.3
     - 61.3
   * - Standard cells
     - 35.0
     - 29.2
   * - Total
     - 108.3
     - 90.5
   * - Leakage, included above
     - 1.356
     - 1.356

Activity comes from a run without cell delays, so glitch power is left out.
The closed database, which is not handed off, has 1.405 mW of leakage at TT.

7 Scan
======

Full scan uses eight chains, from ``scan_in`` on the west edge to
``scan_out`` on the east edge, shifted at 100 MHz with ``scan_en`` high.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, starts and ends on
``clk`` flops, and holds the flops listed below, from the chain list of run
signoff-10 and its scan shift simulation. Every flop is a scan flop with an
inverted output, so the data invert at each stage, and a chain with an odd
number of flops returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Chain
     - Flops
     - Lockup latches
     - Returns data
   * - 0, 2, 5
     - 2,109 each
     - none
     - inverted
   * - 1, 3
     - 2,110 each
     - none
     - true
   * - 4
     - 2,111
     - none
     - inverted
   * - 6
     - 2,110
     - 2
     - true
   * - 7
     - 2,114
     - 2
     - true

The chains hold all 16,882 functional flops. The closed and the recovered
database have the same chains, and the project's scan shift simulation
passed through all eight on both databases of run signoff-10, with
``ring_clk`` at -2,000, 0 and +2,000 ps from ``clk`` (4,292 shift cycles
each).
The free spare flops (section 8) are in no chain. A chain crosses between the
two clocks only through a lockup latch, clocked by the launching domain and
open while its clock is low. In the shift mode of the sign-off of run
signoff-10 the links from a lockup latch into the other clock keep at least
4.7 ns of setup and 4.9 ns of hold slack, so in shift the ``clk`` and
``ring_clk`` pins may arrive up to 4.7 ns apart.

``scan_en`` also enables every clock gate, in both clock domains. It must be
held low and static in functional mode, because it is timed as a constant
there. In shift it has a setup time of 1,645 ps at SS against the clock pins
(section 3.3), well inside the 10 ns shift cycle.

The top may bring each instance's chains out separately, 16 chains in all,
or join them as eight chains of 4,218 to 4,228 flops, with instance A's
``scan_out[k]`` driving instance B's ``scan_in[k]``. Joined directly, the
link times from A's clock-to-output to B's hold time at FF, where it is
tightest. The views give 199.8 ps less 109.2 ps less the 10 ps hold
uncertainty, which leaves 80.6 ps, so B's ``clk`` pin may arrive up to 80 ps
after A's, plus the wire delay of the link. Where the two instances' clock
pins are farther apart, a lockup latch clocked by A's clock goes between
them.

8 Spare cells
=============

The base layers hold 65 clusters of spare cells, 1,127 cells in all (1.45% of
the 77,566 standard cells), so that a fault found after the base layers of
the two instances are made can be mended by a change to the metal and vias
alone. Release 2.0 uses none of them. Each cluster holds 17 RVT cells: two
inverters, two buffers, two NAND2 and two NOR2 gates, an AOI22, an OAI22, an
XOR2, an AND2, two scan flops, a flop with asynchronous set and reset, and a
tie-low and a tie-high cell. The clusters of the MAC lanes also hold an
AO22 in LVT, 22 in all. The clusters stand next to the logic that they would
change, and the ring node and the sequencer head two clusters each. The
Carpolite-OTDR Specification, sections 7.9 and 11.6, gives their choice and
placement. The spares are listed below by type, from the spare check of run
signoff-10.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cell
     - Count
     - Used
   * - ``SDFHx1`` (scan flop)
     - 130
     - 0
   * - ``DFFASRHQNx1`` (flop with set and reset)
     - 65
     - 0
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 130 each
     - 0
   * - ``AND2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 65 each
     - 0
   * - ``AO22x1`` (LVT)
     - 22
     - 0
   * - ``TIELOx1``, ``TIEHIx1``
     - 65 each
     - 0
   * - Total
     - 1,127
     - 0

Every input of a spare is tied to the tie-low cell of its cluster, except
the set input of the reset flop, which is tied high. The clock pins of the
195 spare flops are tied low as well, so they are no sinks of the clock
trees, and every spare output is open. All spares are fixed and marked
dont_touch. The spare check passed on both databases of run signoff-10.
Every spare stands with the master and place that the clock-tree stage gave
it, every input is on a tie of its cluster, no output drives a load, and
every standard cell lies within 23.3 um of a cluster.

A check of the top for register clock pins without a clock will report the
195 spare flops, and the SDC check of section 3.4 holds them as the only such
pins in the macro. The spares cannot be observed from the scan chains, so a
stuck-at fault count of the top takes their faults as untestable. A later
metal change that uses a spare flop joins its clock pin to a leaf net of its
clock, so the views must then be written again and the top timed again at SS
and FF, hold included.

9 Estimates
===========

The ASAP7 SRAMs used here have only a typical timing view and no layout. The
figures that rest on those views are estimates: the power and its SRAM part
(section 6.3), the static drop (section 6.2), and the timing of paths inside
the macro that pass through an SRAM, which carries a 10% derate each way for
it. The GDS holds the SRAMs as empty cells. The port timing of section 3.3
does not pass through an SRAM, because each input is captured by a flop and
each output leaves from a flop.

10 Release 2.1 candidate
========================

Release 2.1 is release 2.0 with less power at the same footprint, and
with the ring node mended for the ring reset (Carpolite-OTDR
Specification, section 12). It is recorded by run signoff-17 (``make
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit bfbe732,
SIGNOFF PASS in all four configurations) and not yet released: the
sections above describe release 2.0, the product, and this section lists
what the top sees differently in release 2.1's candidate. Its views were
written by ``make handoff`` in the clone of run signoff-17, from its
recovered database and the sign-off extraction.

The ports, their registers and the cycles seen at them are release 2.0's,
but for the configuration under a ring reset: the core keeps the values
written before it until its release, and a core reset next to it no longer
restarts CFG_VALID or tears the copy (Carpolite-OTDR Interface document,
sections 7.3 and 7.4, and section 1 above). The port budgets are the same,
and the results are bit for bit the model's.
The outline, the ten macros' places and the 119 pins are release 2.0's
(the floorplan check, against release 2.0's floorplan), and the abstract LEF equals release 2.0's: ``make footprint-changes`` wrote
the list of changes against release 1.0 unchanged, 15 M9 strap shapes
(section 3.4).

The Liberty views and the standalone constraints are new, since the
netlist, the clock tree and the extraction are, so a top timed with
release 2.0's views must be timed again at SS and FF, hold included.
The views of run signoff-17 passed the 37 checks of section 3.4, and
their LEF, netlist and Liberty views equal run signoff-15's, whose
damaged copies ``make check-views-bad`` caught 16 of 16. The standalone
constraints take the register nearest the mean from the grade's sign-off
record, so their hold budgets match sign-off's within 1 ps.

10.1 Power at TT
----------------

Sign-off gives the power below for the recovered database at TT, in the
functional mode, over the testbench's workload, as in section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - 2.0, 833 ps
     - 2.1, 833 ps
     - 2.0, 1,000 ps
     - 2.1, 1,000 ps
   * - Ten SRAMs, specified power and their Liberty power
     - 73.3
     - 70.9
     - 61.3
     - 59.4
   * - Standard cells
     - 35.0
     - 31.2
     - 29.2
     - 26.0
   * - Total
     - 108.3
     - 102.1
     - 90.5
     - 85.4
   * - Leakage, included above
     - 1.356
     - 1.359
     - 1.356
     - 1.359

10.2 Clock insertion delay
--------------------------

The top balances to the mean clock arrival at the macro's registers
(section 3.5). In the views of run signoff-17, from the bare clock pins,
``clk`` arrives at 228.3 ps mean at SS (210.7 early, 245.9 late), 179.1 ps
at TT and 152.9 ps at FF, 9.7, 10.2 and 11.2 ps later than release 2.0's
218.6, 168.9 and 141.7 ps; ``ring_clk`` arrives at 84.8, 66.1 and
56.3 ps, 25.7, 21.0 and 18.4 ps earlier than 2.0's 110.5, 87.1 and
74.7 ps. The top's tree must be balanced to these figures again.

10.3 Static drop
----------------

Sign-off's drop on the recovered database at 833 ps is 1.199% on VDD and
1.104% on VSS (release 2.0: 1.366% and 0.883%), at 1,000 ps 1.003% and
0.921%. The own check with the SRAMs at their specified power reads 1.03%
on VDD and 1.46% on VSS (2.0: 1.00% and 0.83%). Sign-off's worst VSS point
lies at an SRAM clock tap (``sram_clock_tap_16``, at (106.92, 83.7) um);
the grid's via stacks are two cuts across in release 2.1.
