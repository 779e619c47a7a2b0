# Carpolite-OTDR

Carpolite-OTDR is the correlating fault locator of a coherent line terminal's
DSP. It correlates the backscatter of the live transmit signal with the
transmit waveform over 512 range bins of 0.4 m, sums the correlation
magnitude over frames and streams the sums out, so that breaks and bad splices
are found while traffic runs. It is one hard macro, `otdr`, on ASAP7 at
1.0 GHz, with ten SRAM macros, and it is placed twice in the DSP top, once for
each line port. The plan estimated about 52,000 cells; synthesis gives
59,446 cells at LANES = 8 (13,812 of them flops), and the routed macro holds
68,528 placed cells, 816 of them spare cells for metal-only changes, of which
release 1.2 uses 69. Release 2.0, the same macro in the same slot for a
1.2 GHz datapath clock, is being built in this tree and is not signed off
yet: its synthesis gives 68,867 cells (16,882 flops).

![Routed layout of the otdr macro, release 1.2, run signoff-05](runs/signoff-05/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
placement in the DSP top in [doc/integration.rst](doc/integration.rst), and
the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Releases

Each release is named by its commit. The repository holds no tags.

| Release | Commit  | What it is                                                                 | Signed off in          |
|---------|---------|----------------------------------------------------------------------------|------------------------|
| 1.0     | 9e93779 | the macro as first signed off                                              | signoff-03, release-01 |
| 1.1     | 6461ddd | 1.0 with 816 spare cells in the base layers                                | signoff-04, release-02 |
| 1.2     | b0804f2 | 1.1 with FLAGS bit 4, ACC_SAT, made in metal only on the spare cells        | signoff-05, release-03 |
| 2.0     | not yet | the 1.2 GHz grade: one macro at 833 ps, judged against both grades' limits | not yet (signoff-09)   |

Release 2.0, the 1.2 GHz speed grade (below), is being built in this tree.
The sources of release 1.2, which release 1.2 kept as a patch on the 1.1
sources, are now the tree's own RTL, model, testbench and cases, and the
metal change's scripts have left the build. One macro is built at 833 ps
and signed off against the limits of both grades: `otdr_1200` and
`otdr_1200_vt` (closed and recovered) against the 1.2 GHz limits, and
`otdr` and `otdr_vt` against the 1.0 GHz limits, so that the 1.0 GHz
product gets the configuration-copy fix and the new grid as well. Until
that macro is signed off, release 1.2 is the 1.0 GHz product.

To rebuild an earlier release, clone the repository, check out its commit
and run `make signoff` and `make handoff` there, with build/ a link to an
empty folder. The testbench of release 2.0 is now the locked one, so a
rebuild of 1.0, 1.1 or 1.2 reports its lock item against it, while its
other checks stand. A fresh clone of 1.0 rebuilt its closed DEF byte for
byte (`make gds`, 1.6 minutes), and release 1.2's own build rebuilds both
1.1 databases byte for byte (run signoff-05).

## Release 1.2

Release 1.2 adds ACC_SAT, FLAGS bit 4, which reads 1 when an accumulator
write of a MAC lane saturated in the window of the snapshot (Interface,
section 6.3), so that the DSP's host knows when a correlation that it reads
was clipped. It is a metal-only change on the base layers of release 1.1.
The 1.1 RTL, constraints and flow stay as they were and rebuild both 1.1
databases, with DEFs equal byte for byte to those of release 1.1. The RTL,
model and testbench changes were a patch (eco/acc_sat.patch at b0804f2) that make
applied to a copy of the sources. The layout change (eco/acc_sat.tcl)
connects 69 of the 816 spare cells, twelve of them flops, next to the logic
they extend, on the closed and on the recovered base alike: no cell is
added, removed, moved, resized or swapped, the new flops join the scan
chains in metal, and the new nets are routed on M2 to M4. The masks M6 to
M9 and their vias are unchanged, as sign-off's frozen check shows; M1 to M5
change. The abstract LEF is byte-identical to that of release 1.0 and 1.1.
The specification lists the change in section 10 and describes it, with
the spares used and the findings against the spare design, in section
7.10.

The cost against release 1.1 (release-02), from run signoff-05:

| Figure                 | 1.1 closed | 1.2 closed | 1.1 recovered | 1.2 recovered |
|------------------------|------------|------------|---------------|---------------|
| Setup at SS (ps)       | +26.0      | +26.0      | +26.3         | +12.8         |
| Setup at SS, new paths | n/a        | +166.1     | n/a           | +12.8         |
| Hold at FF (ps)        | +11.8      | +11.9      | +11.8         | +11.9         |
| Hold at FF, new paths  | n/a        | +14.9      | n/a           | +14.6         |
| Static drop, VDD       | 1.907%     | 1.907%     | 1.907%        | 1.907%        |
| TT leakage (mW)        | 1.336      | 1.336      | 1.324         | 1.324         |
| SLVT / RVT share       | 5.4 / 80.7% | 5.4 / 80.7% | 3.9 / 89.2% | 3.9 / 89.2%   |
| Wire length (um)       | 318,341    | 320,044    | 318,341       | 320,048       |
| Nets rerouted          | n/a        | 174        | n/a           | 173           |
| Spares used / free     | 0 / 816    | 69 / 747   | 0 / 816       | 69 / 747      |

The recovered macro's setup margin went to the new flag of lane 5: the
spares behind the accumulator's late overflow selects are x1 RVT gates,
and the Vt recovery had already spent that path's slack.

From a fresh clone of commit 2b12b50, `make signoff SIGNOFF_FLAGS=--record`
built the 1.1 bases, made the change on both and gave SIGNOFF PASS for
`otdr` and `otdr_vt`, with twelve planted faults caught in each and the own
checks passing on both changed databases (run signoff-05, 48.8 minutes on
8 cores). `make handoff` then built every view from the changed recovered
database and passed its 27 checks (2.4 minutes). The release run
release-03 at commit b0804f2 repeated it under the release bars: SIGNOFF
PASS for both, with the record compared (16 of 16) and twelve faults caught
in each, every figure and hand-off view equal to those of signoff-05, and
16 of 16 bad views caught by `make check-views-bad`
([runs/release-03.rst](runs/release-03.rst)). To rebuild release 1.2, check
out b0804f2 and run `make signoff` (about 49 minutes), then `make handoff`
(about 2 minutes).

The hand-off for the DSP top is the changed recovered macro: GDS, abstract
LEF, final netlist, SPEF and Liberty at SS, TT and FF, and one standalone
SDC for each mode, in build/handoff/. The tree now writes one SDC for each
speed grade and mode: otdr_1200_func.sdc and otdr_1200_shift.sdc at 833 ps,
checked against the sign-off timing of `otdr_1200_vt`, and
otdr_1000_func.sdc and otdr_1000_shift.sdc at 1,000 ps, checked against
`otdr_vt`. doc/integration.rst describes them.

## Release 2.0, the 1.2 GHz speed grade

A faster line terminal runs its datapath at 1.2 GHz. Release 2.0 is this
macro's speed grade for it, with the function of release 1.2, the same
ports and the same slot in the DSP floorplan, and it is being built in this
tree. Its limits are signoff/otdr_1200.limits.toml: `clk` at 833 ps, the
port budgets kept in ps (so the reference port has 183 ps inside the macro)
and the SRAMs at 3.6 and 4.8 mW. One macro is built at 833 ps and judged
against both grades' limits. It is not signed off yet.

What release 2.0 changes (specification, sections 10 and 11):

- The sources of release 1.2 are the tree's own, and the testbench is the
  locked one. It is correct at any core period from 0.80 to 1.00 ns, and
  `make bench`, `make bench-1200` and `make bench-periods` run it at 1.0 ns,
  0.833 ns and eight periods, 12 of 12 runs at each.
- The configuration copy after a core reset is fixed: the first core cycle
  out of reset copies the ring's values whatever the update toggle does.
  `+case=cfg_boundary` aims three core resets at the release edge, and
  fails on release 1.2's ring node.
- The range sum's first-frame clear and clamp test, and the result
  stream's enable terms, move out of the cycle that they made tight. The
  lane and FFT twiddle products are kept in carry-save form with operand
  copies, the accumulator's saturation is decided from the signs beside
  the add, and the lane gets one more stage (D = 6), as the rule of
  section 11.3 asked on run depth-01. The bin still reaches every lane's
  write in 8 cycles. The result words are those of release 1.2 bit for
  bit, and the lane writes, ACC_WRITES and ACC_SAT come one cycle later.
- The flow builds at 833 ps and times capture and scan shift as two
  modes. The reference-port and result-stream registers stand in regions
  at their pins, and the clock tree is built of SLVT buffers with sized
  unit gates and tapped SRAM gate copies. The outline, macros and pins are
  fixed to release 1.2's slot and checked against it, every SRAM gets a
  second M9 strap of each net, and the spares get two BUFx2 a cluster and
  LVT AO22 cells beside the lanes.

Run signoff-09 was the first whole `make signoff` of release 2.0, from a
clean clone of commit bb1d9fe, and its verdicts are listed below
([runs/signoff-09.rst](runs/signoff-09.rst)). Every check not named passed.

| Configuration  | Limits  | Database  | Verdict | Failed checks                  |
|----------------|---------|-----------|---------|--------------------------------|
| `otdr_1200`    | 1.2 GHz | closed    | FAIL    | rtl, slack, faults             |
| `otdr_1200_vt` | 1.2 GHz | recovered | FAIL    | rtl, frozen, slack, faults     |
| `otdr`         | 1.0 GHz | closed    | FAIL    | rtl, slack, faults             |
| `otdr_vt`      | 1.0 GHz | recovered | FAIL    | rtl, frozen, slack, faults     |

- rtl: 1,944 carry-save product registers hold a different split of the
  sums from the RTL's, because synthesis rebuilds the compressor trees.
  They are now listed as moved by synthesis, and the rtl check then passed
  on the same database (262 points resting on random runs).
- frozen: the Vt recovery swapped the ten SRAM clock gates, which drive
  signal nets into the SRAMs' clock pins. It now leaves them out, and the
  frozen check then passed on a rebuilt database.
- slack: the reference port misses hold at FF by 1.5 ps on 13 of its 17
  registers, with setup at SS at +1.7 ps on the same port. At FF its data
  path runs about 2.3 times faster than at SS and the clock tree 1.6
  times, so no cell delay meets both (run timing-01). Every other path
  meets setup and hold in both modes at SS, TT and FF.
- faults: the SRAM clock-lead check fails without its planted fault. Four
  SRAMs lead the registers by 33.7 to 39.9 ps at FF on the closed macro,
  under the 40 ps that their hold needs (design review, R10), while
  sign-off's hold at the SRAM pins passes.

At 833 ps the macro draws 108.7 mW on the workload (73.3 mW of it counted
for the SRAMs), and sign-off's static drop is 1.366% on VDD, under the 2%
budget with no pending row (90.8 mW and 1.143% at 1.0 GHz, where setup
keeps +168.7 ps); with the SRAMs at the specified power the own
check reads 0.77% on VDD and 0.85% on VSS. TT leakage is 1.400 mW closed and
1.351 mW recovered, and the recovered macro holds 4.7% SLVT and 92.0% RVT
cells. The mean `clk` insertion is 239.4 ps at SS (target 250), the skew
35.1 ps (target 20) and both clock spreads at the reference port 82.8 ps
(target 76). Global routing ends 71 tracks over on 71 gcell edges, each
with free tracks left, and detailed routing with no violation. The
misses stand in signoff/pending with their figures and causes.

## Targets and results

The changed closed and recovered macros of run signoff-05 (commit 2b12b50),
repeated by release-03 under the release bars, gave SIGNOFF PASS with the
locked limits compared, and the project's own
checks passed on both databases. Run signoff-07 (commit 6f83ae3), on the
same databases with the workload's power taken over its stimulus and drain,
gave SIGNOFF OPEN for both on the VDD drop alone, which stands in
signoff/pending, with every other check and the own checks passed. Release
1.2 is therefore not signed off on that item as sign-off counts it. The recovered macro is the one handed off.
Records are in [runs/](runs/README.rst). Timing and drop figures through
the SRAMs rest on their typical-only views and are estimates.

| Target                                         | Required                  | Measured (release 1.2: signoff-05, release-03, signoff-07) |
|------------------------------------------------|---------------------------|----------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV   | 1.0 GHz                   | +12.8 ps worst slack (closed macro +26.0 ps)       |
| Hold at FF, 10 ps uncertainty                  | met                       | +11.9 ps worst slack (both macros)                 |
| Ring clock, asynchronous                       | 100 MHz                   | timed at 10 ns, every slack item passes            |
| Scan shift, eight chains                       | 100 MHz                   | +762.1 ps setup, +11.9 ps hold; shift simulation passes |
| Port budgets (650, 400, 450 ps, 45% of ring)   | as specified              | constrained as specified, met                      |
| Outline                                        | about 3:2 at 52%          | core 192.19 x 127.44 um, die 196.51 x 131.76 um (25,892 um2, locked goal met) |
| Edges and layers                               | as specified, M1 to M7    | floorplan check and routing check pass             |
| Static IR drop per rail                        | at most 2%                | 1.10% VDD, 0.95% VSS with the SRAMs at the specified power (own check); sign-off, which counts each SRAM twice, reads 2.069% VDD over the workload (signoff-07, pending) and read 1.907% over the whole run (signoff-05) |
| SLVT share of cells                            | at most 25%               | 3.9% (closed macro 5.4%)                           |
| RVT share of cells                             | at least 30%              | 89.2% (closed macro 80.7%)                         |
| TT leakage, closed and recovered               | reported                  | 1.336 mW and 1.324 mW                              |
| Setup and hold kept by the Vt recovery         | no loss at either corner  | in release 1.1 setup +26.0 ps before and +26.3 ps after, hold +11.8 ps both (vt-02); the 1.2 change then costs the recovered macro 13.5 ps of setup |
| Throughput                                     | at least 8 MACs per cycle | 8.0                                                |
| Results against the model                      | bit for bit               | 12 of 12 runs on RTL, 24 of 24 on netlists         |
| Cells                                          | about 52,000 (estimate)   | 59,446 after synthesis of the 1.1 RTL              |

## RTL freeze

The RTL is frozen at commit 11b3cbb. At the first placement of that RTL the
standard cells with their scan flops take 9,623.5 um2 and the ten macros
3,183.5 um2, so 52% starting utilization at 3:2 gives a core of
192.19 x 127.44 um and, with a margin of 2.16 um, a die of
196.51 x 131.76 um (run flow-04). From here on an RTL change needs a reason
from a report, a review or a failing test. The one change since, ACC_SAT
in release 1.2, is a patch on the frozen sources (specification, section 10).

## Closed and open items

Closed in release 1.2:

- ACC_SAT is specified (Interface, section 6.3), in the model, the RTL
  patch, the top-level testbench (every lane saturating alone, several
  lanes, a frame's last write, sums one step short of a rail, writes in the
  cycles around a snapshot load, each reset alone and both together in
  mid-window, an access in the first cycle after each reset) and the lane
  and ring-node unit testbenches, and made in metal on both 1.1 bases.
  Sign-off's equivalence and RTL checks match the changed netlists to the
  resynthesized patched RTL and to that RTL, and its frozen check shows the
  base layers, pins, outline and the masks M6 to M9 unchanged (signoff-05).
- The findings of the design reviews (R1 to R19) are settled in the
  specification, each with the test or run that covers it.
- Both sign-off configurations pass every check of the command in both
  modes at SS, TT and FF (signoff-05), and every check but the VDD drop
  over the workload window (signoff-07, pending), including DRC, LVS,
  gate-level simulation, coverage (100% of lines, 99.5% of branches),
  mutants (30 of 30, 19 of 20 in control logic), the lock and twelve planted
  faults. `otdr` is one flat level, so its sign-off timing is already flat.
- The own checks pass on both changed databases: scan shift simulation
  through all eight chains at their new lengths, four-state check of the
  control outputs and of every reset register after reset, Vt mix, SRAM
  clock lead at FF, the spare cells held to the change's plan, the
  floorplan check, and from signoff-07 the static drop at the specified
  SRAM power. Each but the last is seen to fail on a planted fault in
  every whole run. The drop check has no planted fault, and it was seen to
  fail with the SRAMs counted as sign-off counts them (2.24%, signoff-07).
- The crossing of ACC_SAT's snapshot bit is constrained by its own
  exception on the two spare flops, which the RTL-path patterns do not match
  (runs/signoff-05/constraint_matches.txt).
- `make handoff` builds every view from the changed recovered database, and
  its checks of the LEF, the Liberty views, the standalone SDCs and the
  footprint against release 1.0 pass (27 items).

Closed in release 2.0 so far (run signoff-09 and the tests of CI):

- The configuration copy after a core reset, with its unit test and
  `+case=cfg_boundary` in CI, and the testbench at eight periods.
- Sign-off's gate-level simulation of the final netlists at 0.833 ns (12 of
  12 runs on each), equivalence, crossings, DRC, LVS, power and the static
  drop (1.366% at 833 ps) on both databases, and the slot: outline, macros
  and pins equal to release 1.2's, die area within the locked goal.
- The own checks' scan shift, four-state, Vt mix, spare and drop checks
  pass on both databases.

Open in release 1.2, the 1.0 GHz product:

- Releases 1.0 to 1.2 make no configuration copy when the ring stores a
  write in the core cycle that ends at the core reset's release, and then
  run on their defaults while a read-back shows the written values, until
  the next configuration write (Interface, section 6.1). The host's
  recovery there is to write the configuration again after each core
  reset. Release 2.0's RTL fixes it.
- Sign-off's static drop on VDD is 2.069% over the workload, above the 2%
  limit (run signoff-07). Sign-off counts each SRAM at its Liberty power
  plus the specified power (about 61 mW for the ten SRAMs against 31 mW,
  design review R12). With the SRAMs at the specified power the own check
  reads 1.10% on VDD. Until run signoff-07 the power was taken over the
  whole testbench run, and the figure of 1.907% in release 1.2's records
  is that reading.
- The recovered macro's setup margin fell from +26.3 to +12.8 ps, to the new
  flag of lane 5 (specification, sections 7.10 and 9). The router moved a
  few neighbouring nets on M5, so only M6 to M9 are held.

Open in release 2.0 (run signoff-09, signoff/pending):

- The reference port misses hold at FF by 1.5 ps and keeps +1.7 ps of
  setup at SS, in all four configurations, so the macro is not signed off.
  The window of the specification, section 11.5, was worked out at SS and
  must be worked out again at both corners.
- Four SRAMs lead the registers' clock by 33.7 to 39.9 ps at FF, under the
  40 ps of design review R10, so the SRAM clock-lead check fails and its
  planted fault cannot be shown.
- The clock tree meets its mean insertion (239.4 ps at SS) but not its skew
  (35.1 ps against 20), its reference-port spreads (82.8 ps against 76) or
  the unshared part of a register pair (216.2 ps against 150). The planned
  trunk from the west clock pin was not built.
- Global routing ends 71 tracks over on 71 edges, and detailed routing
  starts anyway, against the flow's rule; it ends with no violation. The
  restructured arithmetic and the added stage took the cell area at
  global route from 55% to 63% of the fixed core.
- The handoff views, the integration notes and the release records of
  release 2.0 are not made yet.
- `res_valid` now clears itself from reset registers while the clocks run
  during reset, as `ring_out_valid` does, so the four-state check cannot
  see a missing reset there, and its planted fault on `res_valid` was taken
  out (run signoff-08). The top-level runs cannot see a lane gate enable
  without the added stage's valid, which only the lane unit test catches.
  The Interface's sentence on the last lane writes at t + 165 is checked
  by no test.

Open in both:

- A ring reset between a snapshot's load and its copy loses that window's
  saturating writes (Interface, section 6.3). Each lane saturates alone in
  one window of one case, on one rail.
- Every figure through the SRAMs rests on their typical-only views and is an
  estimate, the SRAM hold and clock lead included.
- The surviving mutant of the canceller (number 103 in release 2.0's draw)
  cannot be seen at the ports under legal traffic. Result bits 19 to 25 are
  never 1 in the top-level cases, because bit 19 needs at least three
  frames at full-scale magnitude and bit 25 over 128. The range-sum unit
  testbench drives them, with sums preloaded near 2^32, but no netlist
  simulation does, and the range sum's clamp is reached only there.
- The four-state check cannot see a missing reset on registers that clear
  themselves while the clocks run during reset. The scan shift simulation
  takes only the chain lengths from the chain list, and the floorplan check
  traces the order.
- The Liberty views carry no OCV derate, and the top applies its own. The
  standalone SDCs hold one number per port, taken at SS.
- The free spares' own pins would count as untestable in a stuck-at fault
  figure, which the project does not have.

## Build and test

`build/` is a link to a folder outside the checkout, made by hand. CI runs
.ci/run, which calls `make ci`, the test command. On a clean clone of commit
0d82153 with an empty HOME it passed in 18.0 minutes, the testbench at
eight periods included.
The Makefile targets are listed below.

| Target                 | Does                                                                                                     |
|------------------------|----------------------------------------------------------------------------------------------------------|
| `make ci`              | the test command: testbench at 1.0 and 0.833 ns and at eight periods, coverage, mutants, unit tests, flow to placement, equivalence, early sign-off, floorplan check |
| `make`                 | every stage from synthesis to the GDS (5 minutes on 8 threads in run signoff-09)                         |
| `make signoff`         | the macro from the RTL to GDS, the Vt recovery, sign-off of both databases against both grades' limits and the own checks |
| `make handoff`         | hand-off views of the recovered macro after `make signoff`, and their checks                             |
| `make bench`           | the testbench runs at 1.0 ns under sign-off (`--only lock,design,bench`)                                 |
| `make bench-1200`      | the same testbench at 0.833 ns on its own cases, under the 1.2 GHz grade's configuration                 |
| `make bench-periods`   | the testbench at eight core periods from 0.80 to 1.00 ns, each on its own cases (in CI, about 5 minutes on 3 cores) |
| `make fault-cfg-copy`  | the ring-node unit test of the configuration copy at the core reset's release (also in `make unit`)      |
| `make unit`            | unit tests: FFT, CORDIC, canceller, ring node and its configuration copy, MAC lane, input stage and range sum |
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
reset, Vt mix, SRAM clock lead and spare cells) are the targets `checks`,
`checks-vt`, `scan-sim`, `xcheck`, `vt-mix`, `port-clock` and `spares` of
scripts/checks.mk, on the closed and recovered databases. The faults that the sign-off
runs plant for them are in tests/faults/.

The model cases in tests/cases/ are written at 1.0 ns by `python3
model/gen_cases.py` from the reference model, and `python3
tests/model/test_model.py` checks the model and the committed cases against
each other. The cases at 0.833 ns are written by the same generator in
build/cases_1200/ at build time. The bad floorplan and the
bad hand-off views in tests/cases/floorplan_bad/ and tests/cases/views_bad/
are written by hand. tests/cases/footprint/release_1.0.txt is written by
scripts/check_views_footprint.tcl from the abstract LEF of run release-01.

## Tools

- `signoff`, the sign-off command of the machine. Only SIGNOFF PASS is signed
  off.
- Synthesis, place and route, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst).
- OpenROAD for the layout pictures, the floorplan check and the checks of the
  hand-off views, KLayout for the GDS, and Python 3 for the reference model.
