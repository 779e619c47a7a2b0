===============================
Carpolite-OTDR Design Review
===============================

1 Review of the plan
====================

The plan was reviewed before design work began, with only the requirements
and the plan at hand, by working concrete cases through it. Each finding
below carries its failing case, the fix or the reason for none, and the test
or run that covers it. Sections refer to the Carpolite-OTDR Specification
(Spec) and the Carpolite-OTDR Interface document (Interface). Testbench runs
are named by their plusargs (``+case=NAME`` or ``+test=resets``). All twelve
pass in the latest sign-off bench run on the full top (verif/so9, Spec 8.2).
Sign-off checks marked "not yet run" have not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A slot that starts 128 cycles after its block lets the next block
       overwrite samples 0 to 21 of the window before the FFT reads them.
     - serious
     - The slot starts with the block's first sample, and the newest half of
       the window streams in as it arrives (Spec 3.3).
     - window assertion in ``block_former``, active in all bench runs, and
       the bit-exact results of all cases
   * - R2
     - With R0 = W0+64 the reference-bin FIFO needs 96 entries, and 64
       corrupt partition 0's references for bins 31 and 63 down the whole
       chain.
     - serious
     - X8_b leaves the FIFO at the even read, and the depth is
       64 + ceil((R0-W0-1)/2) (Spec 4.2).
     - FIFO assertion in ``ref_fifo`` at R0 = W0+1 (depth 64), active in
       all bench runs, and ``workload``
   * - R3
     - Holding the bin for the odd slot puts the odd write at cycle 8, so no
       spare cycle exists and one more broadcast stage breaks the budget.
     - serious
     - The bin is read again for the odd slot, both slots take 7 cycles, and
       R0 lies in [W0+1, W0+63] (Spec 4.2 and 4.3).
     - assertion in ``otdr`` that each lane write follows its bin read by
       6 cycles, in both slots of all lanes, active in all bench runs
   * - R4
     - At F = 16 partition 15 never has a reference, so a reflector at range
       bin 490 reads zero.
     - serious
     - F' is at least 17, and the result is defined as the computed sum with
       partition p over F'-1-p blocks (Spec 1.1).
     - ``last_partition`` (F written 0, reflectors at bins 480, 490 and 511)
   * - R5
     - A unit table summed 1,000 cells short made a cell-count rule pick 7
       lanes, giving 896 MACs a block, 448 range bins and nine macros.
     - serious
     - ``LANES`` is 8, and a cell count corrects the planned size, never the
       function (Spec 1.2).
     - run flow-01 (59,529 cells, 11% above the estimate, with 8 lanes)
   * - R6
     - A core reset while a unit's clock gate is closed leaves the canceller
       taps adapted, and a ring reset while the ring is idle leaves the
       configuration.
     - serious
     - The synchronized reset is ORed into every gate enable, and each
       minimum reset length counts the gate latch (Spec 6).
     - ``+test=resets`` from a random start, ``reset_core``, ``reset_ring``,
       ``reset_both``
   * - R7
     - The configuration crossing depended on the parity of the writes after
       a reset, and a write during the capture at a frame boundary could tear
       N (0x0F to 0x10 read as 0x00 or 0x1F).
     - serious
     - The core copies into a holding register within 3 core cycles of the
       toggle, writes are at least 3 ring cycles apart, each side forces one
       update after its reset, and status uses a four-phase handshake
       (Interface 6).
     - ``+test=resets``, ``reset_ring``, ``reset_both``, ``cfg_boundary``
   * - R8
     - The throughput figure was computed from the lane count, so it could
       not fail.
     - minor
     - The figure counts accumulator writes from ACC_WRITES, and the workload
       asserts that no frame is dropped (Spec 8.2).
     - ``workload`` (``FIGURE macs_per_cycle``, 8.0 in the first bench run)
   * - R9
     - At the minimum gap the previous range-sum pass runs into the next
       frame, so a set's N and its unread check could change under it.
     - minor
     - N is latched for each set, and the drop decision is taken when a pass
       starts (Interface 3).
     - ``stall``, ``workload``
   * - R10
     - An early SRAM clock of 50 ps at SS falls to about 28 ps at FF, which
       leaves about 3 ps of hold margin.
     - minor
     - The offset is set at FF to at least 40 ps, and one hold cell for each
       live SRAM input is budgeted (Spec 7.5).
     - SRAM clock lead check at FF, and sign-off hold at FF (+6.6 ps in run
       flow-03). After routing the lane and range-sum SRAMs lead by 67 to
       78 ps, but the received-bin SRAM by 16 ps, which is open.
   * - R11
     - With M1 followpins alone the rail drop reaches 2% at a feed pitch of
       about 32 um.
     - minor
     - Straps and via stacks stand 25 um apart or closer (Spec 7.4). The
       grid uses 8 um, with M2 followpins over the M1 rails.
     - IR drop in sign-off, 1.907% in run flow-04, worst at the received-bin
       SRAM
   * - R12
     - Sign-off adds the specified macro power to the clock-pin energy of the
       macro's Liberty, so its IR check is harsher than the requirement.
     - minor
     - None to the limit, which is the requirement's figure. If IR fails
       only by this, the item is listed with the figure at the specified
       macro power (Spec 5).
     - IR drop in sign-off, which passed with the double count at 1.907%
       (run flow-04) on the activity of the whole workload run. Taken over
       the workload's stimulus and drain (from run signoff-07) it reads
       2.069% and fails by this alone, so the item is pending, and the own
       check ``make ir-macro-power`` gives 1.10% at the specified power
   * - R13
     - About 16,000 scan flops fill a 175 x 117 um outline to 58 to 62%.
     - minor
     - The outline is set at RTL freeze from the synthesized area
       (Spec 7.1).
     - run flow-01 (9,630 um\ :sup:`2` of cells with scan, core
       192.24 x 128.25 um), floorplan check in CI
   * - R14
     - Lane SRAMs on the north edge, if rotated, reach into the west third
       and meet the reference pins.
     - minor
     - The reference pins lie within about 35 um of the north-west corner,
       west of the northern SRAMs (Spec 7.3). R16 replaces the rotation.
     - floorplan check of pin sides and the reference span in CI
   * - R15
     - The size limit allows 1.5 times 104,000 cells, twice the estimate.
     - minor
     - None. The limit is a ceiling against counts that synthesis settings
       alone move by half, and the planned size is tracked against the
       estimate at the first synthesis (R5).
     - run flow-01 (59,529 cells)

2 Review of the revised plan
============================

The revised floorplan and the frame and reset handling were reviewed in the
same way. The four findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R16
     - The floorplan laid the lane SRAMs along the edges, which needs a
       90-degree rotation, and ASAP7 allows only R0, R180, MX and MY.
     - serious
     - The lane SRAMs stand upright at the north and south edges, with each
       lane's logic beside its pin edge. The channels and the reference pin
       span are recomputed before the outline freezes (Spec 7.2 and 7.3).
     - floorplan check in CI (orientation, flush edges, pin faces of every
       macro), run flow-03 (all lane SRAMs MY, range sum R0, routed with no
       violation, macro checks of sign-off passed)
   * - R17
     - A frame whose length differs from F', which a ring reset alone can
       cause by restoring FRAME_BLOCKS, would merge frames or run into the
       gap.
     - serious
     - ``bs_frame`` marks the first sample. A marker before F' blocks aborts
       and counts the open frame, the new frame is judged by the gap rule,
       and samples beyond F' blocks are ignored until the next marker
       (Interface 2.3).
     - ``abort``, ``reset_ring``
   * - R18
     - The configuration copy that the core makes after its reset can meet a
       ring write in progress and be torn.
     - serious
     - Frames are refused until the copy has been made and the synchronized
       toggle has stayed unchanged for 6 core cycles, with a new copy on any
       change (Interface 6.1).
     - ``+test=resets`` (core reset in each cycle of a configuration
       transfer), ``reset_both``
   * - R19
     - A core reset during a status transfer changes the snapshot while the
       ring copies it.
     - serious
     - The snapshot register has no reset and is not loaded during a reset,
       and the minimum core reset of 64 core cycles covers at least 4 ring
       cycles (Interface 7.1).
     - ``+test=resets`` (core reset in each cycle of a status snapshot)

3 Review of release 1.2
=======================

The ACC_SAT change of release 1.2 (Spec 7.10 and 10, Interface 6.3) was
reviewed after its first clean sign-off run (signoff-05), with the
requirements, the documents, the patch, the plan script and the built plan
at hand, by working cases through it. One small simulation of the ring node
confirmed R20. No fault was found in the RTL or in the logic of the changed
netlists. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R20
     - A core reset first sampled in the cycle after a snapshot load clears
       the acknowledge before the ring samples it. The core loads the
       snapshot again after the reset from an empty window, so a saturating
       write of the first window is reported by no snapshot, which Interface
       7.2 and 6.3 did not say.
     - minor
     - The outcome is now specified (Interface 6.3, 7.2 and 8). The RTL is
       kept, because a merge of the lost window into the next would need
       logic that the spares of the ring node do not hold.
     - ring-node unit testbench: a 64-cycle core reset started in each of
       70 core cycles across the handshake of a saturating window, both
       outcomes reached; not in a top-level run
   * - R21
     - Once ACC_WRITES saturates (after about 0.6 s of traffic), the window
       defined as the difference of two ACC_WRITES values is empty, while
       the RTL still reports the writes between the loads.
     - minor
     - The window is now defined by the load cycles, and the ACC_WRITES
       rule stated for an unsaturated count (Interface 6.3).
     - not covered: no bench run saturates ACC_WRITES
   * - R22
     - The plan's own check rebuilds the lane function from the nets that
       it matched and does not simulate the spare cells, and its random
       sums land exactly on a rail about once in 60 lanes, so an inverted
       ring-side output or a select of >= instead of > would pass it.
     - minor
     - Spec 7.10 now says what the plan checks. Sign-off's equivalence and
       RTL checks are the proof, and they caught the inverted status bit in
       run eco-01.
     - signoff-05 (equiv, rtl) and eco-01, section 4
   * - R23
     - The plan's scan-link rules look only at the cell that drives a
       follower's SI. Behind a hold buffer, a synchronizer's first stage or
       a lockup latch would pass them. Four of the twelve chosen followers
       are fed through hold buffers, none of them from such a cell.
     - minor
     - No link of this build is behind a synchronizer or a lockup latch.
       The rule is kept as it is for release 1.2, and a next change
       should trace back through buffers first.
     - scan shift simulation on the new chains (signoff-05), crossings check
   * - R24
     - The loss of a window under a ring reset between load and copy
       (Interface 6.3) is specified but no bench run saturates a window
       around a ring reset in the handshake.
     - minor
     - The outcome is specified (Interface 6.3 and 8).
     - ring-node unit testbench: a 4-cycle ring reset started in each ring
       cycle of the handshake of a saturating window, from two core phases;
       not in a top-level run
   * - R25
     - Document facts differed from the build: 17 clusters (18 used), 70
       new nets (69), chains of 1,726 to 1,730 flops before the change
       (1,725 to 1,729), nets that only gained a pin said to keep their
       wires (four were routed again), the window said to be the node's
       only free-clock register (the synchronizers are too), the spare flops
       said to be found by net (they are named), and the frozen reason in
       the sign-off configurations naming wires on M1 to M4 (M5 changed
       too).
     - minor
     - Corrected in the specification, the run record and the
       configurations.
     - this review

4 Review of the 1.2 GHz grade plan
==================================

The plan of the 1.2 GHz speed grade (Spec 11) was reviewed twice, each time
with the requirements, the documents and the grade's limits at hand, by
working cases through it. The first review read the draft plan and the
draft limits against the worst path of run signoff-05 and the release 1.2
testbench (G1 to G5). The second read section 11 as first written, with run
grade-01 and the release 1.2 RTL (G6 to G17). One small script checked the
planned saturation rule against the RTL's compare over 301,136 cases, and
no RTL simulation was run for it; a SAT proof on the release 2.0 RTL later
showed the rule equal to the compare for every input. The plan was
corrected where shown. Each row names the run or test of release 2.0 that
now covers it, and says where it still misses.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The draft limits scaled the reference, backscatter and result-stream
       budgets with the period (541, 333 and 375 ps), but they are wire and
       launch delays in the DSP top, which the top could not meet.
     - serious
     - The grade's limits keep 650, 400 and 450 ps, which leaves the
       reference port 183 ps inside the macro (Spec 11.1).
     - sign-off's port-budget and slack checks of ``otdr_1200``; run
       grade-01 measured the ports (Spec 11.2)
   * - G2
     - Release 1.2's testbench at 0.833 ns passed 11 of 12 runs:
       ``reset_core`` failed with overlapping flags probes, because the
       generator and model counted 10 core cycles a ring cycle at one phase.
     - serious
     - The testbench, model and generator are correct at any core period
       from 0.80 to 1.00 ns with a drifting ring phase (Spec 8.2).
     - ``make bench`` and ``make bench-1200``, 12 of 12 each with every
       window edge hit, and run signoff-06
   * - G3
     - The worst path at 1.0 GHz, scaled to 833 ps, misses by about 141 ps,
       and the received-bin path already takes 7 of its 8 cycles, so two
       added stages would break the requirement.
     - serious
     - The plan takes its classes from the measured table, assigns the one
       stage to the multiply, decides it before the lock and works the hop
       out for both depths (Spec 11.3).
     - run grade-01; the bin budget assertions in ``otdr`` for both slots
       in every lane, written from ``LANE_DEPTH``; run depth-01, which
       decided D = 6 at global route
   * - G4
     - A locked pending row ``*`` lets any item of any configuration be
       listed open, the released ones included.
     - minor
     - No change to the row. The released configurations carry no pending
       row, and each pending row of the grade names its item and reason
       (Spec 11.8).
     - the sign-off runs of ``otdr`` and ``otdr_vt`` on release 1.2
       (signoff-06, no pending row). From the fold on they judge release
       2.0's macro, whose rows in run signoff-09 name their items, figures
       and causes
   * - G5
     - Once release 2.0's testbench is locked, the commits of releases 1.0
       to 1.2 hold another file at the locked path, so their lock item
       fails when rebuilt, and a folded tree no longer builds 1.0 GHz.
     - minor
     - Release 1.2 is rebuilt from its own commit, the README says that its
       lock item then reports release 2.0's testbench, and the testbench is
       locked only when the fold is next (Spec 11.8).
     - the README's release table and Spec 11.8 at the fold (commit
       b028594)
   * - G6
     - With D = 6 and one hop register, lane i-1's read register holds the
       even reference of the next bin in the cycle that the hop reads, so
       partitions 2 to 14 store the wrong reference from the second block
       on.
     - serious
     - The hop takes exactly D - 4 registers after ``read_ref`` in every
       lane (two with D = 6), and an assertion checks the reference of each
       hop (Spec 11.3).
     - all twelve runs of ``make bench`` and ``make bench-1200`` on the
       D = 6 sources, and the hop assertion in ``otdr``, seen to fire in
       all twelve runs on a copy with one hop register
   * - G7
     - The range sum's first-frame clear, moved onto the load of
       ``old_word``, never acts, because a first frame issues no read, so
       set 2's first frame would add set 1's last word to every word.
     - serious
     - ``old_word`` loads in the cycle after every low half, with zero for
       a first frame and the read data otherwise (Spec 11.3).
     - ``workload`` and ``stall`` on the changed RTL (``make bench`` and
       ``make bench-1200``, 12 of 12 each), and the range-sum unit
       testbench's stages with stale read data after a readout and after a
       reset, which fail on a copy without the clear
   * - G8
     - A synchronized update toggle that changes on the edge at which the
       core reset releases is not copied, so the core keeps its defaults
       (ENABLE set) while the ring holds ENABLE = 0. Found by the drifting
       testbench at 0.85 and 0.95 ns; reachable at 1.0 GHz with another
       ring phase.
     - serious
     - Release 1.2 keeps the fault, which the Interface document, section
       6.1, now states with the host's recovery. Release 2.0 fixes the RTL
       with a copy requested after every reset (Spec 11.7).
     - ``make fault-cfg-copy`` (in ``make unit``); ``+case=cfg_boundary``
       at 1.0 and 0.833 ns, whose three core resets put the synchronized
       toggle's change one edge before, on and one edge after the release
       edge, and which fails on the ring node of release 1.2;
       ``make bench-periods`` at eight periods from 0.80 to 1.00 ns (Spec
       11.7)
   * - G9
     - The stage rule watched only the multiply and rounded product, while
       the 13.5 ps that release 1.2's change cost was at add and saturate,
       which the stage does not relieve, and it was decided after the lock.
     - minor
     - Add and saturate is held to the same 40 ps by the restructured
       saturation, and D is decided before the lock (Spec 11.3).
     - run depth-01's stage table at global route (add and saturate
       +45.4 ps at D = 5, +48.7 ps at D = 6)
   * - G10
     - The plan moved the pass start by one cycle with D = 6, costing a
       cycle of the frame gap margin and changing Interface section 3,
       though every pass read still follows its word's last write.
     - minor
     - The pass start, the decision and the 97-cycle margin stay (Spec
       11.3).
     - ``short_gap`` and ``workload`` at the minimum gap on the D = 6
       sources, and the assertion ``pass_after_write`` in every run
   * - G11
     - With D = 6 and the lane's gate enable unchanged, the gate closes
       before the frame's last write, which then waits for the next opening.
     - minor
     - The added stage's valid joins the gate enable, and the sideband
       registers gain a stage (Spec 11.3).
     - ``make unit``: the lane unit test's lone even-slot command, which
       fails on a copy without ``acc_6`` in the gate enable.
       ``last_partition`` and the workload's ACC_WRITES pass on the D = 6
       sources but cannot see that fault, because even and odd commands
       always come in pairs at the top
   * - G12
     - The reference-port window left out the data path's own OCV (about
       6.6 ps) and took 29 ps of flop setup where the failing flop has
       31.2 ps, so a 280 ps tree left about 8 ps, not 17 ps.
     - minor
     - The target is a mean insertion of at most 250 ps, which leaves about
       17 ps (Spec 11.5).
     - sign-off's port-budget and slack checks: in run signoff-09 the
       port missed hold at FF by 1.5 ps with +1.7 ps of setup at SS (run
       timing-01 showed that the window must be worked out at FF too); with
       SLVT cells on the port's paths (run window-01) it keeps +8.7 ps of
       setup and +2.4 ps of hold in run signoff-10
   * - G13
     - A tree of the target length shrinks the received-bin SRAM's lead at
       FF to about 27 ps, below the 40 ps that its hold needs.
     - minor
     - The SRAM gate copies are clocked one level higher, with 35 ps of
       hold delay budgeted on each live SRAM input as the fallback
       (Spec 11.5).
     - the SRAM clock lead check: 33.7 ps in run signoff-09; with ICGx8DC
       gate copies and the range-sum copy on the root net (run window-01)
       45.5 ps or more on both databases of run signoff-10, with its
       planted fault caught; sign-off's hold at FF passes at every SRAM
       pin. The 35 ps fallback was not needed and is not built
   * - G14
     - The drop estimate of 1.3% assumed the SRAM part falls with the
       stack count, while the strap-width data of Spec 7.4 gives about 1.9%
       for halving the stacks alone.
     - minor
     - The plan states 1.3% to 1.9% and a fallback of three straps of each
       net and wider stacks over the received-bin SRAM (Spec 11.5).
     - sign-off's static drop in runs grid-01 (1.365%) and signoff-09
       (1.366% at 833 ps, 1.143% at 1.0 GHz)
   * - G15
     - LVT spares would be the Vt recovery's first swaps, which either
       fails on their dont_touch or breaks the spare check.
     - minor
     - The recovery leaves the spares out by name (Spec 11.6).
     - the spare check on the recovered database of runs grid-01 and
       signoff-09, which passes, and the Vt recovery, which stopped on the
       first LVT spare without the exclusion (run grid-01)
   * - G16
     - The trial's constraints keep 500 ps on the scan ports (60% of
       833 ps, against 50% in the grade's limits), and the reason given for
       the 833 ps crossing bounds was wrong for the bounds into the ring
       clock's domain.
     - minor
     - At the fold the scan delays follow the period, and each crossing
       bound gets its own reason (Spec 11.4).
     - sign-off's sdc, constrained and exceptions checks of
       ``otdr_1200`` in run signoff-09, which passed
   * - G17
     - Document facts: the clock table's baseline was labelled 1.0 GHz and
       held the trial's figures, one figure had no source, the bench at
       0.833 ns cited a run without a record and left gate-level
       simulation unsaid, and the Interface's reset sentence (section 7.1)
       was missing from the changes.
     - minor
     - Corrected in Spec 8.2, 11.5 and 11.7, and the run record
       signoff-06 is committed.
     - this review

5 Review of the release 2.1 plan
================================

The plan of release 2.1 (power and margin recovery at the same footprint,
Spec 12) was reviewed with the requirements, the plan, the release 2.0
sources, records and Liberty views at hand, by working cases through it at
limits, errors and mode changes. Each finding was checked against the
files before the plan was changed. The rows below name what covers each
finding in release 2.1, and say where it still misses.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A port gate copied in the layout with the port's own enable fails
       equivalence, which compares the macros' clock pins. With the gates in
       the RTL, the clock-tree step of release 2.0 kept one gate a macro,
       the net of the last clock pin it met, so a lane's write pins would
       hang on its read gate and the last six accumulator writes of every
       frame would get no edge.
     - serious
     - One gate a port in the SRAM wrappers, and the clock-tree step keeps,
       moves, sizes and taps one gate a SRAM clock net; a gated net with
       another load stops the flow (Spec 7.5 and 12.3).
     - ``make bench`` and ``make bench-1200`` on the RTL, the ``sram_ports``
       unit test, equivalence of the placed netlist, and the SRAM clock
       lead per pin in the own check of the sign-off run
   * - P2
     - Hold +5 ps and setup +5 ps cannot both be met at the reference
       port: every known way of raising its hold by 2.6 ps costs 4.2 to
       6.5 ps of setup, so the two need 15.0 ps of window where 13.5 ps
       exists, and the flow reads that hold 3.7 ps high.
     - serious
     - The port's 17 ends keep at least release 2.0's +2.4 ps of hold with
       at least +5.0 ps of setup; every other end keeps +5.0 ps of hold.
       The ECO stage's general hold repair keeps off the port, and the
       window step ends by resizing the port's SLVT buffers, whose sizes
       differ by 0.5 to 4 ps of hold, where a whole buffer moves 7 ps.
       The flow reads the window offset from sign-off by amounts that
       follow the clock tree, so the step aims at the offsets measured on
       the tree it builds, ICGx3 bank gates (Spec 12.3).
     - sign-off's slack items and the ECO stage's clock report; run
       signoff-15 read the port at +6.0 ps hold and +5.4 ps setup (closed
       macro, ``ref_valid`` after the step's gate sizing, run recover-03),
       every other end at +12.9 ps hold
   * - P3
     - The SRAMs leak 1.289 mW of the recovered macro's 1.356 mW, which
       leaves 67 uW for every standard cell, while the new gates and taps
       are SLVT and outside the Vt recovery.
     - minor
     - No leakage target. Leakage of both databases is reported with the
       standard cells apart, and the gates' flavour is stated (Spec 12.3).
     - sign-off's leakage figure and the power table of the run
   * - P4
     - Zero overflow had no means that spares setup: 2.0's overflow lies
       on single M2 tracks, layer adjustments left 3 to 10 tracks, and
       padding cells by two sites cost 163 ps of setup at placement.
     - serious
     - The overflow was traced to the grid's via stacks, whose M3 bar cut
       the cells under each strap off M3. Stacks two cuts across end it at
       no cost in setup or drop, and the routing stage stops on any
       overflow (run route-01).
     - the global-route stage's overflow reading of the signed-off run
   * - P5
     - The clock figures of release 2.0 came from two reports: mean and
       skew from sign-off (239.8, 34.8 ps), the spreads and unshared part
       from the ECO stage, whose own mean and skew are 238.0 and 36.2 ps,
       so an unchanged tree would fail "none worse".
     - minor
     - Every clock figure of the targets comes from the ECO stage's clock
       report (Spec 12.1).
     - that report in the run record
   * - P6
     - A ring reset cleared the update toggle and set the configuration
       registers at its assertion. With the toggle at 1 the core copied the
       defaults while the ring was still in reset, so a 20-block frame with
       INV_SHIFT 1 that started inside the reset ran as 32 blocks at
       INV_SHIFT 4, and the copy restarted the CFG_VALID count, so a marker
       at e+8 after a core reset was dropped. With the toggle at 0 the
       registers changed with no flip, which could tear the copy in the
       core's first cycle out of reset, and nothing replaced it until the
       ring's release.
     - serious
     - The registers change only with a flip. They keep their values
       through the reset and take the defaults with the release flip. The
       core copies nothing while the synchronized ``ring_rst_last`` is high
       and copies again as it falls (Spec 6, Interface 7.3 and 7.4).
     - ``reset_ring`` (a frame inside a 700-cycle ring reset with the
       toggle at 1) and ``reset_both`` (a ring reset taking effect 4 to 6
       core cycles after a core reset ends, and a marker at e+8) at 1.0 and
       0.833 ns, both failing on the ring node of release 2.0, and at the
       eight periods of ``make bench-periods``; the ring-node and
       configuration-copy unit tests' assertion that the registers change
       only at a toggle flip, with ring resets swept across the core
       reset's release and across a write, which fails on that ring node
