=================================
Carpolite-OTDR Integration Notes
=================================

1 Placement
===========

The macro ``otdr`` is placed twice in the DSP top, once for each line port.
The two instances share nothing but their supplies and clocks. Each has its
own sample ports, result stream and node on the register ring, and each is
reset on its own.

The outline is a rectangle of about 3:2 at 52% starting utilization, fixed
at RTL freeze from the synthesized area, as the Carpolite-OTDR
Specification, section 7.1, derives it. The routed design of run flow-03
has a core of 192.19 x 127.44 um and a die of 196.51 x 131.76 um, with
2.16 um on every side of the core. The outline moves a little with the RTL
until it is frozen.

ASAP7 allows R0, R180, MX and MY for a macro. The pin edges below are those of
the specification and hold for R0. An instance placed MY has the backscatter
port on the east edge, the result stream, ring and ``scan_out`` on the west
edge, and the reference pins near the north-east corner. MX and R180 move the
reference pins to the south edge, away from the slot that the DSP floorplan
gives them, so R0 and MY are the two orientations to use.

2 Pins
======

The pins lie on the edges listed below (orientation R0).

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Edge
     - Ports
     - Neighbour
   * - North
     - ``ref_valid``, ``ref_i``, ``ref_q``
     - transmit DSP, within about 35 um of the north-west corner
   * - West
     - ``bs_valid``, ``bs_frame``, ``bs_i``, ``bs_q``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in``
     - receive DSP, clock and reset sources, scan
   * - East
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``,
       ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_clk``, ``ring_rst_n``, ``scan_out``
     - result consumer, previous and next ring nodes, scan

Pins on the north edge are on M5, and pins on the west and east edges on M4.
Signals inside the macro use M1 to M7. The exact pin positions are given by
the abstract LEF, which is to be built.

3 Timing at the ports
=====================

Each port has a buffer. Behind it the sample and ring inputs are registered,
``res_ready`` steers only the result stream's output register and skid
entries, and the outputs come from flops.
The budgets below count from the mean arrival of the clock at the macro's
registers, which the timing models give as the clock pin's insertion delay.
The top must balance its own launch and capture flops to that arrival. In
run flow-02, before routing, the core clock arrives 384 to 404 ps after the
``clk`` pin at SS and the ring clock 212 to 223 ps after ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget for the top
     - Note
   * - ``ref_*``
     - input 650 ps
     - launched across the die in the transmit DSP
   * - ``bs_*``
     - input 400 ps
     -
   * - ``res_ready``
     - input 450 ps
     -
   * - ``res_valid``, ``res_last``, ``res_data``
     - output 450 ps
     - valid 450 ps before the capturing edge
   * - ``ring_*``
     - 45% of the ring period
     - inputs and outputs
   * - scan ports
     - 50% of the period
     - shift mode

The reference port leaves the macro about 280 ps of its 1,000 ps, so the
macro captures each reference bit in a flop next to its pin. If the top
needs a register stage on the reference path to meet 650 ps, it must add one
to the backscatter path as well, or keep the reference within the pairing
rule below.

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

5 Clocks and resets
===================

``clk`` is the DSP datapath clock at 1.0 GHz and ``ring_clk`` the ring clock
at 100 MHz, asynchronous to it. Both run at 100 MHz in scan shift. The macro
contains its own clock trees, balanced from the clock pins.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, in any order, because the macro synchronizes each in its own
domain. ``rst_n`` must stay low for at least 64 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks running.
A ring reset breaks the ring at this node while it lasts, and packets for
nodes further down are lost. The Interface document, section 7, gives the
behaviour of each reset.

6 Power
=======

The macro's supply pins are its VDD and VSS straps on M9, 0.62 um wide and
8 um apart for each net, with VDD and VSS 4 um apart. M8 and M9 carry no
signals. The macro has no M8 straps, but its via stacks put M8 pads under
every M9 strap, and the abstract LEF blocks M1 to M9 over the whole macro,
so the top's M8 and M9 must not cross it except to join the M9 straps. The
top's grid must connect to every M9 strap of each instance.

The static IR drop inside the macro is signed off at 2% per rail, measured
from its M9 pins. That 2% is the share of the DSP grid's budget that this
level takes. The drop from the DSP supply to the macro's pins belongs to the
top's own share, and the two add. Sign-off counts 3 mW for each two-port SRAM
and 4 mW for the 256x64 SRAM on top of the cell power at the workload's
activity. In run flow-04 the drop inside the macro is 1.907% (13.35 mV at
0.7 V), worst at the received-bin SRAM. That figure counts the SRAMs twice,
as the specified 3 mW and 4 mW plus the clock-pin energy of their Liberty, so
the drop at the specified power alone is lower.

7 Scan
======

Full scan uses eight chains, from ``scan_in`` on the west edge to
``scan_out`` on the east edge, shifted at 100 MHz with ``scan_en`` high.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The 13,815 flops of run
flow-01 are all scan flops with an inverted output, and the data invert at
every stage, and each chain holds 1,726 to 1,730 of them. A chain crosses
between the two clocks only through a lockup latch, and the first stage of a
synchronizer is always followed by its own second stage. The flow writes the
chain order and lengths with the netlist.

``scan_en`` also enables every clock gate, in both clock domains. It must be
held low and static in functional mode, because it is timed as a constant
there.

8 Hand-off views
================

``make handoff`` builds the views below in ``build/handoff`` from the final
routed database and the parasitics of the last sign-off run, which must have
been run on that database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents and source
   * - ``otdr.gds``
     - layout of the macro, streamed from the final database
   * - ``otdr.lef``
     - abstract view with the signal pins on M4 and M5 and the VDD and VSS
       straps on M9 as pins. Every layer that the macro uses, M8 included,
       is blocked over the whole die.
   * - ``otdr.v``
     - final netlist, with scan
   * - ``otdr_ss.lib``, ``otdr_tt.lib``, ``otdr_ff.lib``
     - timing models, each written in a session that loads its own corner
       alone, from the corner's parasitics and the ``func`` constraints
       without input drivers. They include the clock insertion delay.
   * - ``otdr_ss.spef``, ``otdr_tt.spef``, ``otdr_ff.spef``
     - parasitics of the sign-off extraction, which is run once, so the
       three files are the same
   * - ``otdr_func.sdc``, ``otdr_shift.sdc``, ``otdr_crossings.sdc``
     - constraints of the modes ``func`` and ``shift``, and the crossing
       bounds that both read

``scan_en`` has no timing arc in the models, because the ``func`` mode holds
it at 0. No model is written for the ``shift`` mode.

The ASAP7 SRAMs used here have only a typical timing view and no layout.
All timing figures through them are estimates, and the GDS holds them as
empty cells.
