# Carpolite-OTDR

Carpolite-OTDR is the correlating fault locator of a coherent line terminal's
DSP. It correlates the backscatter of the live transmit signal with the
transmit waveform over 512 range bins (0.4 m at 1.0 GHz), sums the
correlation magnitude over frames and streams the sums out, so that breaks
and bad splices are found while traffic runs. It is one hard macro, `otdr`,
on ASAP7 with ten SRAM macros, placed twice in the DSP top, once for each
line port.

Release 2.0 is one macro, built at 833 ps and signed off for both speed
grades of the DSP: the 1.2 GHz grade and the 1.0 GHz grade of the original
requirement. The plan estimated about 52,000 cells; synthesis gives 68,867
cells (16,882 of them flops), and the routed macro holds 78,401 placed
cells, 1,127 of them spare cells for metal-only changes. The recovered
macro, with the Vt mix met, is the one handed off.

![Routed layout of the otdr macro, release 2.0 recovered, run signoff-10](runs/signoff-10/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
placement in the DSP top in [doc/integration.rst](doc/integration.rst), and
the reviews of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Run signoff-10, `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
commit 9614c6e, gave SIGNOFF PASS for all four configurations with the
locked limits compared, and the project's own checks passed on both
databases, each with its planted fault caught. The release run release-04, from a
clean clone of the release commit 4717a34, repeated all four under the release
bars, with the record compared, and `make handoff` passed its 37 view
checks there ([runs/release-04.rst](runs/release-04.rst)).
`otdr_1200` and `otdr_1200_vt` judge the closed and the recovered macro
against the 1.2 GHz limits, `otdr` and `otdr_vt` the same two databases
against the 1.0 GHz limits. Figures through the SRAMs rest on their
typical-only views and are estimates. Records are in [runs/](runs/README.rst).

| Target                                       | Required                          | 1.2 GHz grade (`otdr_1200`, `otdr_1200_vt`)        | 1.0 GHz grade (`otdr`, `otdr_vt`)        |
|----------------------------------------------|-----------------------------------|-----------------------------------------------------|------------------------------------------|
| `clk` setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps / 1,000 ps                 | +8.7 ps closed, +9.6 ps recovered                   | +175.8 ps closed, +176.6 ps recovered      |
| Hold at FF, 10 ps                            | met                               | +2.4 ps closed, +2.7 ps recovered                   | +2.4 ps closed, +2.7 ps recovered      |
| Ring clock, asynchronous                     | 100 MHz                           | timed at 10 ns, 163 crossings constrained, met      | as the 1.2 GHz grade                     |
| Scan shift, eight chains, clock gating       | 100 MHz                           | setup +588.4 ps, hold +2.4 ps; shift simulation passes | setup +755.4 ps, hold +2.4 ps; shift simulation passes                           |
| Port budgets                                 | 650, 400, 450 ps; ring 45%        | met; the reference port keeps +8.7 ps setup, +2.4 ps hold | met, same hold                     |
| Outline, macros, pins                        | release 1.2's slot                | die 196.51 x 131.76 um (25,891.6 um2), equal to 1.2's | same database                          |
| Edges and layers                             | as specified, signals M1 to M7    | floorplan and routing checks pass, DRC and LVS clean | same database                           |
| Static IR drop per rail                      | at most 2%                        | 1.366% VDD as sign-off counts; 1.00% VDD, 0.83% VSS at the specified SRAM power | 1.143% as sign-off counts |
| SLVT share of cells                          | at most 25%                       | 5.2% recovered (9.5% closed)                        | same databases                           |
| RVT share of cells                           | at least 30%                      | 91.8% recovered (80.0% closed)                      | same databases                           |
| Vt recovery keeps setup and hold             | no loss at SS or FF               | setup +8.7 to +9.6 ps, hold +2.4 to +2.7 ps         | setup +175.8 to +176.6 ps, hold +2.4 to +2.7 ps                                 |
| TT leakage, closed and recovered             | reported                          | 1.405 mW and 1.356 mW                               | same databases                           |
| Power at TT on the workload                  | reported                          | 108.8 mW closed, 108.3 mW recovered                 | 91.0 mW closed, 90.5 mW recovered      |
| Throughput                                   | at least 8 MACs per cycle         | 8.0                                                 | 8.0                                      |
| Results against the model                    | bit for bit                       | 12 of 12 cases on RTL; on the synthesized and final netlists 24 of 24, each from four start states, at 0.833 ns | the same at 1.0 ns |
| Cells                                        | about 52,000 (estimate)           | 68,867 after synthesis                              | same databases                           |

The drop limit is this block's share of the DSP grid's budget. Sign-off
counts each SRAM at its Liberty power plus the specified 3.6 or 4.8 mW
(3 or 4 mW at 1.0 GHz), about twice the specified power, and the drop
still passes; the own check counts the SRAMs as specified.

## Releases

Each release is named by its commit. The repository holds no tags.

| Release | Commit  | What it is                                                                  | Signed off in          |
|---------|---------|-----------------------------------------------------------------------------|------------------------|
| 1.0     | 9e93779 | the macro as first signed off                                               | signoff-03, release-01 |
| 1.1     | 6461ddd | 1.0 with 816 spare cells in the base layers                                 | signoff-04, release-02 |
| 1.2     | b0804f2 | 1.1 with FLAGS bit 4, ACC_SAT, made in metal only on the spare cells         | signoff-05, release-03 |
| 2.0     | 4717a34   | one macro at 833 ps for the 1.2 GHz and the 1.0 GHz grade, same slot       | signoff-10, release-04   |

To rebuild a release, clone the repository, check out its commit and run
`make signoff` and then `make handoff` there, with build/ a link to an empty
folder (release 2.0: about 119 minutes and 3 minutes on 8 cores; release
1.2: about 49 and 2). The testbench of release 2.0 is the locked one, so a
rebuild of 1.0, 1.1 or 1.2 reports its lock item against it, while its other
checks stand. A fresh clone of 1.0 rebuilt its closed DEF byte for byte,
release 1.2's own build rebuilds both 1.1 databases byte for byte (run
signoff-05), and the clean clone of run signoff-10 rebuilt the DEF of run
window-01 byte for byte.

## Release 2.1, recorded, not yet released

Release 2.1 is release 2.0 with less power, at the same footprint: the
same ports, outline, pins and macro placement, built again from RTL
(specification, section 12), and with the ring node's configuration copy
mended for the ring reset (Interface document, sections 7.3 and 7.4). Run
signoff-17, `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
commit bfbe732, gave SIGNOFF PASS in all four configurations, every step
of `make signoff` passing, and recorded its figures in runs/signoff.csv
([runs/signoff-17.rst](runs/signoff-17.rst)). On that layout the clock
mean and the unshared part of a register pair miss release 2.1's target,
after three attempts on the tree (run recover-04), and stand in
signoff/pending. No run under the release bars has been made, so release
2.1 is not declared and release 2.0 stays the product. The sources after
commit 76dde3d are release 2.1's.

![Routed layout of the otdr macro, release 2.1 candidate recovered, run signoff-17](runs/signoff-17/layout.png)

- The ring node's configuration registers change only at a ring edge
  that flips the update toggle: they keep their values through a ring
  reset and take the defaults with the flip at its release, and the core
  makes no copy while it sees the ring in reset. Release 2.0 copied the
  defaults as a ring reset took effect when the toggle stood at 1, and
  could tear the copy after a core reset when it stood at 0 (design
  review P6). The cases `reset_ring` and `reset_both` and the ring-node
  unit tests fail on release 2.0's ring node and pass on this one.
- Each SRAM port is clocked through a gate of its own in its wrapper, and
  register banks that load once a sample, a word or a block (block former,
  reference-bin FIFO, canceller, input stage, range sum, sequencer) through
  217 gates in all, with their recirculating muxes removed. No port,
  register or cycle seen at the ports changes: 12 of 12 cases at 1.0 ns and
  0.833 ns and at each of the eight periods of `make bench-periods`, 8.0
  MACs per cycle, coverage 100% of lines and branches.
- The clock-tree step handles the 19 SRAM clock pins by net, sizes the 182
  bank gates to ICGx3 apart from the unit gates (ICGx4), and keeps the
  clock ports' root buffers 8 um inside the core, where the straps of both
  supplies feed their rails.
- The grid's via stacks are two cuts across, which ends the M2 overflow
  beside the straps: global routing ends with no overflow, and the routing
  stage stops if it does not (run route-01).
- The reference port's window step ends by resizing the port's SLVT
  buffers, whose sizes differ by 0.5 to 4 ps of hold, where a whole buffer
  moves 7 ps, and a simple gate on a port's path among the sizes of its
  function (run recover-03), sets the window again on the repaired routes,
  and aims at the offsets between the flow's reading and sign-off's
  measured on the ICGx3 tree (runs recover-01 and recover-02).
- The floorplan check holds outline, macros and the 119 pins to release
  2.0's floorplan.

Each figure below is from run signoff-17 (release 2.1) or signoff-10 and
power-01 (release 2.0); the clock figures from the ECO stage's clock report.

| Target (specification, section 12)                       | 2.0 (signoff-10)            | 2.1 (signoff-17)                | Target                 |
|----------------------------------------------------------|-----------------------------|---------------------------------|------------------------|
| Power on the workload at TT, 833 ps, recovered           | 108.3 mW                    | 102.14 mW                       | at most 104.0 mW, met  |
| Power at 1.0 GHz, recovered                              | 90.5 mW                     | 85.39 mW                     | reported               |
| Setup at SS at 833 ps, closed / recovered                | +8.7 / +9.6 ps              | +5.4 / +5.4 ps                  | at least +5.0 ps, met  |
| Hold at FF, every end but the reference port's 17        | +12.9 ps                    | +12.9 / +12.9 ps                | at least +5.0 ps, met  |
| Reference port: hold at FF, setup at SS (833 ps)         | +2.4, +8.7 ps               | +6.0, +5.4 ps (recovered +5.9, +5.4) | at least +2.4, +5.0 ps, met |
| Global-route overflow before detailed routing            | 39 tracks                   | 0                               | 0, met                 |
| Clock mean, skew, both spreads, unshared part (SS, ECO)  | 238.0, 36.2, 81.8, 214.6 ps | 248.4, 26.8, 80.1, 222.6 ps     | none worse; mean and unshared part missed, pending |
| Hold spread at the reference port at FF                  | 22.0 ps                     | 25.0 ps                         | reported               |
| TT leakage, closed / recovered (standard cells apart from the SRAMs' 1.289 mW) | 1.405 / 1.356 mW (0.116 / 0.067) | 1.366 / 1.359 mW (0.077 / 0.070) | reported |
| Drop as sign-off counts it, Vt mix, every other limit    | pass                        | pass (SIGNOFF PASS, four configurations) | pass, met      |

| Comparison with release 2.0 (833 ps, closed macro unless named) | 2.0                    | 2.1                    |
|------------------------------------------------------------------|------------------------|------------------------|
| Power by class: SRAM Liberty, flops, combinational, tree, gates   | 36.10, 20.10, 8.43, 6.68, 0.31 mW (power-01) | 33.75, 17.17, 7.51, 6.22, 0.40 mW |
| Specified SRAM power added by sign-off                            | 37.20 mW               | 37.20 mW               |
| Power at 1,000 ps, closed / recovered                             | 91.0 / 90.5 mW         | 85.48 / 85.39 mW |
| Synthesized cells, placed cells, flops                            | 68,867, 78,401, 16,882 | 62,048, 70,526, 16,885 |
| Clock gates in the RTL                                            | 21                     | 217                    |
| Standard-cell area, wire length                                   | 12,277 um2, 368,119 um | 11,647 um2, 330,102 um |
| Global-route overflow, router violations                          | 39, 0                  | 0, 0                   |
| Setup at SS, closed / recovered                                   | +8.7 / +9.6 ps         | +5.4 / +5.4 ps         |
| Hold at FF, closed / recovered                                    | +2.4 / +2.7 ps         | +6.0 / +5.9 ps         |
| Drop as sign-off counts it (worst rail)                           | 1.366% (VDD)           | 1.199% (VDD); VSS 1.104% |
| Own drop at the specified SRAM power, VDD / VSS                   | 1.00% / 0.83%          | 1.03% / 1.46%          |
| Vt mix, recovered (closed): SLVT / RVT                            | 5.2% / 91.8% (9.5% / 80.0%) | 3.8% / 90.2% (4.4% / 84.2%) |
| SRAM clock lead at FF, least                                      | 45.5 ps                | 40.1 ps                |

Closed in release 2.1 (run signoff-17): the ring node's mend, with both
new cases and the unit tests; the power at 102.14 mW recovered (1.86 mW
under the target); setup at +5.4 ps and the reference port at +5.9 ps of
hold (release 2.0: +2.4 ps); global routing with no overflow; skew and
both spreads under release 2.0's; the own checks and nine planted faults
in each configuration; `make handoff` from the recovered database (37 view checks passed; its LEF, netlist and Liberty views equal run signoff-15's, whose bad copies were caught 16 of 16 and whose abstract equals release 2.0's by `make footprint-changes`); the floorplan check against release
2.0's floorplan. The power at 1.0 GHz, recovered, is 85.39 mW (release
2.0: 90.5 mW).

Open in release 2.1:

- The clock mean (248.4 ps) and the unshared part of a register pair
  (222.6 ps) miss "none worse than release 2.0" (238.0 and 214.6 ps) by
  10.4 and 8.0 ps, and stand in signoff/pending. On the mended ring node's
  placement the tree builder puts the first branch of `clk` 92 um east of
  the root buffer, past the west subtree (run recover-04). Three attempts
  on the tree's top (the first branch at the median of the root and its
  subtrees, the latest subtree's top buffer sized, the lane SRAM taps on a
  trunk of their own) reached 230.7 and 209.1 ps, but the lane 4 SRAM then
  led the registers by 38.5 ps at FF, under the 40 ps rule, and the own
  drop check read 2.21% on VSS (run signoff-16), so the flow of run
  signoff-15 stands. A tree that meets both needs the lane taps placed
  toward the lanes without loading the registers' tree, and its strong
  cells spread apart.
- The general hold repair of every layout stage keeps off every input net
  of the reference port's cells, scan inputs included. On one trial placement it
  stopped the ECO stage (RSZ-3017 before the scan input of
  `u_core_reset.sync_n`), and on another it left a scan path from a
  reference-port register at +3.9 ps of hold (run recover-04). Neither
  shows on the recorded layout.
- No release run: `make signoff SIGNOFF_FLAGS=--release` from a clean
  clone of the release commit, and the release table's row, are still to
  come.
- The margins are thin: setup +5.4 ps at SS against the 5.0 ps target
  (`ref_valid`, after the window step's gate sizing), and the received-bin
  SRAM's write clock leads the registers by 40.1 ps at FF against the
  40 ps rule.
- `reset_both` now ends with the core reset of its added part, so its
  final status counts only that part, and no longer checks the counters of
  its earlier frames (ACC_WRITES, FRAMES_DONE, SETS_DONE and the dropped
  first-cycle marker after both resets). `+test=resets` checks the
  counters after both resets taken together with a first-cycle access.
- Mutants: 29 of 30 and 19 of 20 (the target is 30 of 30). Survivor 15
  (`frame_start` stuck at 1 in the input stage) is seen only by
  assertions and the input-stage unit testbench, and survivor 101 (a FIFO
  entry gate's enable with `push` stuck at 1) writes a free entry, which
  no port shows, and only the FIFO unit testbench catches. The SRAM port
  gates, the range sum's `old_word` and write-word gates and the
  sequencer's counter gate can be held open with no test seeing it, since
  their inputs do not change between loads or a closed counter adds zero.
- Operand isolation in the FFT was not made: the FFT takes 9.37 mW of the
  closed macro at 833 ps (flops 6.35, combinational 3.02 mW), against
  9.8 mW in release 2.0 (run power-01), and how much of its combinational
  power is toggling in the butterflies' pass-through half was not
  measured.
- The own drop check reads 1.46% on VSS (release 2.0: 0.83%): the via
  stacks are narrower, and the clock root buffer and the SRAM taps sit on
  rails fed from fewer stacks. Sign-off's drop is 1.20% (2.0: 1.37%).
- The flow's reading of the reference port's window is offset from
  sign-off's by an amount that follows the clock tree. On this tree
  sign-off read setup 4.8 to 7.1 ps below the flow and hold 0.2 ps below
  to 0.8 ps above it (run recover-03), close to the window step's
  assumption of 6 and 0.2 ps, and a change to the tree needs them
  measured again.

## Release 2.0

A faster line terminal runs its datapath at 1.2 GHz. Release 2.0 serves it
with the function of release 1.2, the same ports and the same slot in the
DSP floorplan, and one database serves both grades: its limits are
signoff/otdr_1200.limits.toml (`clk` at 833 ps, port budgets kept in ps, so
the reference port has 183 ps inside the macro, SRAMs at 3.6 and 4.8 mW) and
signoff/otdr.limits.toml. The 1.0 GHz product so gets the
configuration-copy fix and the new grid too.

The RTL changes and their reasons (specification, sections 10 and 11.3):

- The configuration copy after a core reset is fixed. Releases 1.0 to 1.2
  missed the copy when the ring stored a write in the core cycle that ends
  at the reset's release, and ran on their defaults (found by the testbench
  at drifting periods, design review G8). The first core cycle out of every
  reset now asks for the copy.
- The range sum's first-frame clear and clamp test, and the result
  stream's enable terms, move out of the cycle that they made tight at
  833 ps.
- The lane and FFT twiddle products are kept in carry-save form with
  operand copies, and the accumulator's saturation is decided from the
  signs beside the add, so that each stage fits 833 ps.
- The lane gets one more stage (D = 6), because the rounded product kept
  28.5 ps at global route, under the 40 ps rule of section 11.3 (run
  depth-01). The bin still reaches every lane's write in 8 cycles. The
  result words are those of release 1.2 bit for bit; lane writes,
  ACC_WRITES and ACC_SAT come one cycle later.

The flow builds at 833 ps and times capture and scan shift as two modes.
The clock tree is built of SLVT buffers with sized unit gates and ICGx8DC
SRAM gate copies, the range-sum copy tapping the root net, so that every
SRAM leads the registers by at least 40 ps at FF. Every cell between a
reference pin and its register is SLVT, which turned the port's window from
0.2 ps into about 15 ps (run window-01). Each SRAM gets a second M9 strap
of each net. The testbench is correct at any core period from 0.80 to
1.00 ns and runs 12 of 12 at 1.0 ns, 0.833 ns and eight periods.

The comparison with release 1.2 (recovered macros; closed in parentheses)
from runs signoff-05 and signoff-07 for 1.2 and signoff-10 for 2.0:

| Figure                               | Release 1.2 at 1.0 GHz   | Release 2.0 at 833 ps      | Release 2.0 at 1.0 GHz |
|--------------------------------------|--------------------------|----------------------------|------------------------|
| Setup at SS (ps)                     | +12.8 (+26.0)            | +9.6 (+8.7)                | +176.6 ps (+175.8 ps)    |
| Hold at FF (ps)                      | +11.9                    | +2.7 (+2.4)                | +2.7 ps (+2.4 ps)    |
| Cells after synthesis, flops         | 59,446, 13,812           | 68,867, 16,882             | same                   |
| Placed cells, cell area              | 68,528, 10,487 um2       | 78,401, 12,277 um2         | same                   |
| Utilization of the core              | 55.8%                    | 63.6%                      | same                   |
| Mean `clk` insertion at SS, views    | 390.0 ps                 | 218.6 ps                   | same                   |
| `clk` skew at SS                     | 129.1 ps (46.4 ps without the ACC_SAT window register) | 34.8 ps | same          |
| Wire length                          | 320,048 um               | 368,119 um                 | same                   |
| Power at TT on the workload          | 77.8 mW                  | 108.3 mW                   | 90.5 mW               |
| TT leakage                           | 1.324 mW (1.336)         | 1.356 mW (1.405)           | same                   |
| Static drop, VDD, as sign-off counts | 1.907%                   | 1.366%                     | 1.143%               |
| SLVT, RVT share                      | 3.9%, 89.2% (5.4%, 80.7%) | 5.2%, 91.8% (9.5%, 80.0%) | same                   |

Release 1.2's power was taken over the whole testbench run (signoff-05);
over the workload alone it read 86.5 mW and a drop of 2.069% (signoff-07).

## Closed and open items

Closed in release 2.0 (runs signoff-10 and release-04 and the tests of CI):

- Setup at SS and hold at FF in both modes at SS, TT and FF on both
  databases against both grades' limits, the reference port included.
- The SRAM clock lead of 40 ps at FF (design review R10) on every SRAM,
  and its planted fault caught.
- Sign-off's gate-level simulation of the final netlists at 0.833 ns and
  1.0 ns (12 of 12 runs each), equivalence, crossings, DRC, LVS, power,
  the static drop, the frozen check of the recovered macro against the
  closed one, coverage (100% of lines and branches), mutants (30 of 30,
  19 of 20 in control logic), the lock and nine planted faults in each
  configuration.
- The own checks on both databases: scan shift simulation through all
  eight chains, four-state check after reset, Vt mix, SRAM clock lead,
  spare cells, floorplan and slot, and the drop at the specified SRAM
  power.
- `make handoff` builds the views from the recovered database and passes
  its 37 checks, the footprint equal to release 1.2's but for 15 listed
  M9 strap shapes (doc/integration.rst, section 3.4).

Open:

- The hold margin of the reference port is thin: +2.4 ps at FF on the
  closed macro, where the flow read about 4 ps more. The next hold end in
  sign-off's report is a ring input register at +12.9 ps. Hold inside a
  block can read a few ps worse in the top's flat timing, so the port's
  hold must be checked there with the top's own launch flops.
- The clock tree meets its mean insertion (239.8 ps at SS, target 250) but
  not its skew (34.8 ps against 20), its reference-port spreads (81.8 ps
  against 76) or the unshared part of a register pair (214.6 ps against
  150). The planned trunk from the west clock pin was not built (runs
  timing-01 to timing-05).
- Global routing ends 39 tracks over on 37 gcell edges, each with free
  tracks left, and detailed routing starts anyway, against the flow's
  rule; it ends with no violation.
- Every figure through the SRAMs rests on their typical-only views and is
  an estimate, the SRAM hold and clock lead included.
- The surviving mutant of the canceller (number 103) cannot be seen at the
  ports under legal traffic. Result bits 19 to 25 are never 1 in the
  top-level cases, so no netlist simulation drives them; the range-sum
  unit testbench does.
- The four-state check cannot see a missing reset on registers that clear
  themselves while the clocks run during reset (`res_valid` among them,
  whose planted fault was taken out in run signoff-08). The top-level runs
  cannot see a lane gate enable without the added stage's valid, which
  only the lane unit test catches, and the Interface's sentence on the last
  lane writes at t + 165 is checked by no test.
- A ring reset between a snapshot's load and its copy loses that window's
  saturating writes (Interface, section 6.3). Each lane saturates alone in
  one window of one case, on one rail.
- The Liberty views carry no OCV derate, and the top applies its own. The
  standalone SDCs hold one number per port, taken at SS.
- The free spares' own pins would count as untestable in a stuck-at fault
  figure, which the project does not have.

Release 2.0 and the earlier releases keep a fault of the ring node: a
ring reset sets the configuration registers to their defaults and clears
the update toggle as it takes effect. With the toggle at 1 the core copies
the defaults at once, so frames that start while the ring is in reset use
them, and a ring reset that takes effect up to about 6 core cycles after a
core reset ends restarts the CFG_VALID count, so markers up to about 14
cycles after the core's release are dropped. With the toggle at 0 the
registers change with no flip, and the copy after a core reset can then be
torn until the ring leaves reset. A top that carries release 2.0 keeps the
assertion of `ring_rst_n` at least 3 ring cycles away from the release of
`rst_n` (Integration Notes, section 1). The sources after commit 5e6cb59
mend it.

Releases 1.0 to 1.2, the earlier 1.0 GHz products, keep the
configuration-copy fault (the host writes the configuration again after
each core reset, Interface, section 6.1) and sign-off's VDD drop of 2.069%
over the workload (run signoff-07). Release 2.0 replaces them at 1.0 GHz.

## Release 1.2

Release 1.2 added ACC_SAT, FLAGS bit 4, as a metal-only change on the base
layers of release 1.1: 69 of the 816 spare cells were connected, M6 to M9
stayed as they were, and the abstract LEF stayed byte-identical to 1.0's
(specification, section 7.10; runs signoff-05, eco-01 and release-03).
From release 2.0 on, its sources are the tree's own.

## Build and test

`build/` is a link to a folder outside the checkout, made by hand. CI runs
.ci/run, which calls `make ci`, the test command. On a clean clone of commit
9614c6e with an empty HOME it passed in 14.5 minutes, beside a sign-off run
on the same machine, on a clean clone of 2f88a4e (release 2.1's RTL) in
27.8 minutes beside a sign-off run and two layout trials, and on a clean
clone of 3cb35da in 33.7 minutes beside run signoff-13, and on a clean
clone of 77ce70e in 35.2 minutes beside run signoff-14, and on a clean
clone of 9f247e0 (release 2.1's candidate with the mended ring node) in
28.7 minutes beside run signoff-15, and on a clean clone of bfbe732 in
32.4 minutes beside run signoff-17. The Makefile targets are listed below.

| Target                 | Does                                                                                                     |
|------------------------|----------------------------------------------------------------------------------------------------------|
| `make ci`              | the test command: testbench at 1.0 and 0.833 ns and at eight periods, coverage, mutants, unit tests, flow to placement, equivalence, early sign-off, floorplan check |
| `make`                 | every stage from synthesis to the GDS (5 minutes on 8 threads in run signoff-09)                         |
| `make signoff`         | the macro from the RTL to GDS, the Vt recovery, sign-off of both databases against both grades' limits and the own checks |
| `make handoff`         | hand-off views of the recovered macro after `make signoff` (one SDC per mode and grade), and their checks |
| `make bench`           | the testbench runs at 1.0 ns under sign-off (`--only lock,design,bench`)                                 |
| `make bench-1200`      | the same testbench at 0.833 ns on its own cases, under the 1.2 GHz grade's configuration                 |
| `make bench-periods`   | the testbench at eight core periods from 0.80 to 1.00 ns, each on its own cases (in CI, about 5 minutes on 3 cores) |
| `make fault-cfg-copy`  | the ring-node unit test of the configuration copy at the core reset's release (also in `make unit`)      |
| `make unit`            | unit tests: FFT, CORDIC, canceller, ring node and its configuration copy, MAC lane, input stage, range sum, block former, reference-bin FIFO and the SRAM wrappers' port gates |
| `make synth`           | synthesis                                                                                                |
| `make floorplan`       | floorplan, pins, power grid and scan flops                                                               |
| `make place`           | placement and scan stitching                                                                             |
| `make cts`             | clock trees, timing repair and the spare cells                                                           |
| `make grt`             | global routing                                                                                           |
| `make route`           | detailed routing                                                                                         |
| `make eco`             | the ECO stage on the routed database (repairs, hold padding, fill)                                       |
| `make gds`             | the GDS of the final database                                                                            |
| `make vt`              | the Vt recovery on the closed database, after its sign-off run                                           |
| `make early`           | early sign-off on the placed design                                                                      |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers                                     |
| `make equiv`           | equivalence of the placed netlist to the RTL                                                             |
| `make check-views`     | checks of the hand-off views; `make check-views-bad` shows each failing on a bad input                   |
| `make picture`         | pictures of the routed design, its congestion and the spare clusters (`PICTURE_BUILD=build/otdr_vt` for the recovered one) |
| `make clean`           | removes the build folder of the design                                                                   |

`make signoff SIGNOFF_FLAGS=--record` also records the figures in
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars.
The project's own checks (scan shift simulation, four-state check after
reset, Vt mix, SRAM clock lead, spare cells and the drop at the specified
SRAM power) are the targets `checks`, `checks-vt`, `scan-sim`, `xcheck`,
`vt-mix`, `port-clock`, `spares` and `ir-macro-power` of scripts/checks.mk,
on the closed and recovered databases. `make power-table` (also in
`checks`) writes the workload power by unit and by class from the kept
sign-off run. The faults that the sign-off runs
plant for them are in tests/faults/.

The model cases in tests/cases/ are written at 1.0 ns by `python3
model/gen_cases.py` from the reference model, and `python3
tests/model/test_model.py` checks the model and the committed cases against
each other. The cases at 0.833 ns are written by the same generator in
build/cases_1200/ at build time. The bad floorplan and the bad hand-off
views in tests/cases/floorplan_bad/ and tests/cases/views_bad/ are written
by hand. tests/cases/footprint/release_1.0.txt is written by
scripts/check_views_footprint.tcl from the abstract LEF of run release-01,
and tests/cases/footprint/release_2.0_changes.txt by the same script (`make
footprint-changes`) from release 2.0's abstract.

## Tools

- `signoff`, the sign-off command of the machine. Only SIGNOFF PASS is signed
  off.
- Synthesis, place and route, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst).
- OpenROAD for the layout pictures, the floorplan check and the checks of the
  hand-off views, KLayout for the GDS, and Python 3 for the reference model.
