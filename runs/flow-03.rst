=======================================
flow-03: routing and sign-off slack
=======================================

This run took the design through global and detailed routing, fill and
extraction, and read its timing with the sign-off command. Three attempts
failed on the way, and each changed the floorplan or the flow. The RTL is that
of 23:40, with 59,456 cells and 13,812 flops from synthesis.

1. Failed attempts
==================

The first detailed route stopped before routing anything:

::

   [ERROR DRT-0073] No access point for u_bin_buffer.u_ram.u_macro/rdata_out[0] (fakeregfile_64x64).
   1995 pins have none (fakeram_256x64/addr_in[0] N: 1, ...

The SRAM pins are 24 nm squares on M4, and the router reaches such a pin
only where an M4 track runs through it. The macros were placed at exact
positions that lay between tracks. The same database passed the pin access
once the macros were placed on the track grid, and with the power grid
removed it still failed, so the grid was not the cause. Since then the core's
corner and height are whole numbers of rows that are also whole numbers of
M4 track pitches (2.16 um steps, with a margin of 2.16 um), and the
macros' y lies on the track grid, so that the SRAMs on both edges stay flush
with the core and on the tracks.

The second detailed route ended with 1,572 violations, all on M4 at the pins
of the two SRAMs of the west lane column:

::

   Violations left: 734 Metal Spacing on M4, 420 Lef58SpacingEndOfLine on M4,
   212 Corner Spacing on M4, 204 Lef58EolKeepOut on M4, ...
   violation type: Corner Spacing
       srcs: net:u_lane\[0\].u_mac._0539_ net:VDD
       bbox = (82.2920, 2.5200) - (82.3090, 2.5440) on Layer M4

There an M5 track crossed each pin near its inner side, and the router put its
via on that track, whose M4 enclosure reached 17 nm into the macro, next to
the ends of the SRAM's own M4 supply stripes. In the other columns the track
passed at the pin's outer edge or outside it, and those SRAMs had no
violation. Every macro is now moved by less than a track pitch so that its
pin edge stands 4 nm inside an M5 track; no track crosses a pin, and the
router reaches the pins along M4 from outside. The column width grew by one
track pitch to keep the 14 um channel.

The fill step then stopped on ``No fillers found for SLVTN``: the design
holds cells of all three thresholds, so the fill list names the fillers of
each. Finally, the sign-off command's electrical check failed on
``port_buffers: 17 ports meet logic with no buffer or pad between``; a
buffer is now put at every port once the scan chains are stitched (64 input
and 51 output buffers).

2. Result
=========

The route closed without a violation, and the sign-off command's slack and
electrical checks passed on the final DEF.

===========================================  ===============
Figure                                       flow-03
===========================================  ===============
Core (um)                                    192.19 x 127.44
WNS at placement, ideal clock (ps)           -46.1
WNS / TNS after the clock tree (ps)          0.0 / 0.0
Global route overflow                        none after repair
Router violations                            0
Sign-off setup slack, SS (ps)                +21.4
Sign-off hold slack, FF (ps)                 +6.6
Cells (taps, fill and macros aside)          67,729
Hold buffers                                 4,329
Clock buffers                                818
Cell and macro area (um2)                    13,673
Utilization                                  56%
SLVT / LVT / RVT share of cells              5.3% / 14.4% / 80.3%
Wire length (um)                             320,538
===========================================  ===============

The sign-off run (``--only slack,electrical``) printed:

::

   PASS  electrical   13 of 13 items passed, 185 s
   PASS  slack        36 of 36 items passed, 186 s
         note: paths that touch fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   figures: period_ns=1 setup_slack_ns=0.021352 hold_slack_ns=0.00663

A second run of the command (``--only clocks,placement,macros,grid,routing``)
passed all five groups: clock slew and skew at the port registers, taps and
legal placement, the macros and their supply pins, the grid and its pins, and
the router's own check with no opens or shorts:

::

   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  macros       15 of 15 items passed, 134 s
   PASS  routing      6 of 6 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 424 s
   figures: die_area_um2=25892 core_area_um2=24492 cell_area_um2=10364 wire_length_um=3.2054e+05

A third run (``--only equiv,crossings,structure``) proved the routed netlist
equal to the synthesized one with ``scan_en`` low (6 of 6), copied clock
gates included, and failed structure and crossings only for entries that the
configuration lacks: the four lockup latches under ``[[allow]]`` and the
synchronizers, resets and held data of the ring node under ``[[crossing]]``.
With those entries added to a scratch copy of the configuration, both passed
(7 of 7 each); the entries are not in the committed configuration yet.

The SRAM clock branch led the mean flop arrival by 67 to 78 ps at FF for the
lane and range-sum SRAMs, but by only 16 ps for the received-bin SRAM, whose
unit's tree is shallow; its inputs are held by hold cells.

3. Not checked
==============

Slack figures rest on the SRAMs' typical-only views and are estimates. The
GDS was not written, so DRC and LVS have not run. Power, static drop and
antennas were not run on this database, and the flow's own equivalence check covers only
the placed netlist, which holds no copied clock gate.
