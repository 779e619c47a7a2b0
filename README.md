# Carpolite-OTDR

Carpolite-OTDR is the correlating fault locator of a coherent line terminal's
DSP. It correlates the backscatter of the live transmit signal with the
transmit waveform over 512 range bins of 0.4 m, sums the correlation
magnitude over frames and streams the sums out, so that breaks and bad splices
are found while traffic runs. It is one hard macro, `otdr`, on ASAP7 at
1.0 GHz, with ten SRAM macros, and it is placed twice in the DSP top, once for
each line port. The plan estimated about 52,000 cells; synthesis gives
59,446 cells at LANES = 8 (13,812 of them flops), and the routed macro holds
68,528 placed cells, 816 of them spare cells for metal-only changes.

![Routed layout of the otdr macro, run signoff-04](runs/signoff-04/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
placement in the DSP top in [doc/integration.rst](doc/integration.rst), and
the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Release 1.1

Release 1.1 is tagged `v1.1`. It adds 51 clusters of spare cells (816 RVT
cells: inverters, buffer, NAND2, NOR2, AOI22, OAI22, XOR2, AND2, scan flops,
a set/reset flop and ties) to the base layers, so that a fault found once
the base layers are made can be mended in metal alone. The clock-tree stage
places them after the trees are built, fixed, dont_touch, inputs tied and
outputs open, clear of the SRAM halos, the SRAM pin strips, the ports and
the clock cells, with every standard cell within 25 um of a cluster
(specification, section 7.9, and the [spare map](runs/signoff-04/spares.svg)).
Function, ports, outline, pin positions, power grid and clock tree are those
of release 1.0: the abstract LEF is byte-identical to release 1.0's, the
footprint check holds it so, and 920 of the 926 clock cells stand where
release 1.0 put them. `make spares` checks the spares on both databases.

Release 1.1 also mends how the timing views are written and how the Vt
recovery times its floors. The layout tool's model of gate inputs that
switch together made a view written with `scan_en` held report a longer
`clk` minimum period than one written with it released (987.3 against
968.2 ps on the release 1.0 database). With the model off, held and released
views agree and give sign-off's period: 973.75 ps at SS on the 1.1 database,
where sign-off's timer needs 973.71 ps (run views-01). The shipped views are
therefore the period that the top meets in its functional mode.

The cost against release 1.0 (signoff-03), from runs signoff-04 and vt-02:

| Figure                 | 1.0 closed | 1.1 closed | 1.0 recovered | 1.1 recovered |
|------------------------|------------|------------|---------------|---------------|
| Placed cells           | 67,773     | 68,528     | 67,773        | 68,528        |
| Cell area (um2)        | 10,370     | 10,487     | 10,370        | 10,487        |
| Utilization            | 55.85%     | 56.33%     | 55.85%        | 56.33%        |
| Wire length (um)       | 317,326    | 318,341    | 317,326       | 318,341       |
| Global route overflow  | 19 tracks  | 19 tracks  | 19 tracks     | 19 tracks     |
| Setup at SS (ps)       | +31.9      | +26.0      | +32.3         | +26.3         |
| Hold at FF (ps)        | +12.5      | +11.8      | +12.5         | +11.8         |
| Static drop, VDD       | 1.907%     | 1.907%     | 1.907%        | 1.907%        |
| TT leakage (mW)        | 1.338      | 1.336      | 1.327         | 1.324         |
| SLVT / RVT share       | 5.7 / 80.4% | 5.4 / 80.7% | 4.3 / 88.9% | 3.9 / 89.2%   |

From a fresh clone of commit 66534bf, `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS for the closed and the recovered macro under the release
bars, with the record compared (16 of 16) and ten planted faults caught in
each, and `make handoff` then built every view and passed its 27 checks;
`make check-views-bad` caught 16 of 16 bad views (run release-02, 46 minutes
in all). Its DEFs and views equal those of signoff-04 and vt-02 byte for
byte. To rebuild the release, run `make signoff` (38 minutes on 8 cores in
release-02), then `make handoff` (2 minutes). Commits after 66534bf change
documents and run records, and mend the SDC check's handling of a virtual
clock in a bad case.

Release 1.0 stays tagged `v1.0` (commit 9e93779). A fresh clone of that tag
rebuilt the closed database with a DEF byte-identical to that of release-01
(`make gds`, 1.6 minutes).

The hand-off for the DSP top is the recovered macro: GDS, abstract LEF,
final netlist, SPEF and Liberty at SS, TT and FF, and one standalone SDC for
each mode, in build/handoff/. doc/integration.rst describes them.

## Targets and results

The closed macro of run signoff-04 (commit acebbbe) and the recovered macro
of run vt-02 (commit 63129b6), repeated exactly by release-02, gave SIGNOFF
PASS with the locked limits compared, and the project's own checks passed
on both databases. The recovered macro is the one handed off. Records are
in [runs/](runs/README.rst). Timing and drop figures through the SRAMs rest
on their typical-only views and are estimates.

| Target                                         | Required                  | Measured (vt-02 and signoff-04, repeated by release-02) |
|------------------------------------------------|---------------------------|----------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV   | 1.0 GHz                   | +26.3 ps worst slack (closed macro +26.0 ps)       |
| Hold at FF, 10 ps uncertainty                  | met                       | +11.8 ps worst slack (both macros)                 |
| Ring clock, asynchronous                       | 100 MHz                   | timed at 10 ns, every slack item passes            |
| Scan shift, eight chains                       | 100 MHz                   | +763.0 ps setup, +11.8 ps hold; shift simulation passes |
| Port budgets (650, 400, 450 ps, 45% of ring)   | as specified              | constrained as specified, met                      |
| Outline                                        | about 3:2 at 52%          | core 192.19 x 127.44 um, die 196.51 x 131.76 um (25,892 um2, locked goal met) |
| Edges and layers                               | as specified, M1 to M7    | floorplan check and routing check pass             |
| Static IR drop per rail                        | at most 2%                | 1.907% VDD, 1.615% VSS                             |
| SLVT share of cells                            | at most 25%               | 3.9% (closed macro 5.4%)                           |
| RVT share of cells                             | at least 30%              | 89.2% (closed macro 80.7%)                         |
| TT leakage, closed and recovered               | reported                  | 1.336 mW and 1.324 mW                              |
| Setup and hold kept by the Vt recovery         | no loss at either corner  | setup +26.0 ps before, +26.3 ps after; hold +11.8 ps before and after |
| Throughput                                     | at least 8 MACs per cycle | 8.0                                                |
| Results against the model                      | bit for bit               | 12 of 12 runs on RTL, 24 of 24 on netlists         |
| Cells                                          | about 52,000 (estimate)   | 59,446 after synthesis                             |

## RTL freeze

The RTL is frozen at commit 11b3cbb. At the first placement of that RTL the
standard cells with their scan flops take 9,623.5 um2 and the ten macros
3,183.5 um2, so 52% starting utilization at 3:2 gives a core of
192.19 x 127.44 um and, with a margin of 2.16 um, a die of
196.51 x 131.76 um (run flow-04). From here on an RTL change needs a reason
from a report, a review or a failing test.

## Closed and open items

Closed:

- The findings of the design reviews (R1 to R19) are settled in the
  specification, each with the test or run that covers it.
- Both sign-off configurations pass every check of the command in both
  modes at SS, TT and FF (signoff-04, vt-02, release-02), including DRC, LVS, static drop,
  gate-level simulation, coverage (100% of lines, 99.5% of branches),
  mutants (30 of 30, 19 of 20 in control logic), the lock and the planted
  faults. `otdr` is one flat level, so its sign-off timing is already flat.
- The own checks pass on both databases: scan shift simulation through all
  eight chains, four-state check of the control outputs and of every reset
  register after reset, Vt mix, SRAM clock lead at FF, spare cells, and the
  floorplan check. Each is seen to fail on a planted fault in every whole run.
- The ECO stage (flow/eco.tcl) is a stage of the flow. It pads hold ends
  with spare setup slack to 10 ps at sign-off (specification, section 7.7),
  which took the worst hold at FF of release 1.0 from +7.0 to +12.5 ps.
- The Vt recovery keeps the closed design's worst setup and hold as its
  floors, timed as sign-off times them (specification, section 7.8), and
  saves 11.5 uW at TT.
- `make handoff` builds every view from the recovered database and its own
  sign-off extraction, and its checks of the LEF, the Liberty views and the
  standalone SDCs and the footprint against release 1.0 pass (27 items),
  and fail on 16 bad inputs
  (`make check-views-bad`).

Open:

- The drop margin is thin (1.907% of 2%), and it counts the SRAMs twice, as
  the specified macro power plus their Liberty's clock-pin energy.
- Every figure through the SRAMs rests on their typical-only views and is an
  estimate, the SRAM hold and clock lead included.
- Surviving mutant 101 of the canceller cannot be seen at the ports under
  legal traffic. Result bits 19 to 25 are never 1 in the top-level cases,
  because bit 19 needs at least three frames at full-scale magnitude and
  bit 25 over 128. The range-sum unit testbench drives them, with sums
  preloaded near 2^32, but no netlist simulation does.
- The four-state check cannot see a missing reset on nine registers that
  clear themselves while the clocks run during reset. The scan shift
  simulation takes only the chain lengths from the chain list, and the
  floorplan check traces the order.
- The Liberty views carry no OCV derate, and the top applies its own. The
  standalone SDCs hold one number per port, taken at SS.
- No metal-only change has been made on the spare cells, so their use is
  described but not shown. The spare flops (153) are outside the scan
  chains, and the spares' own pins would count as untestable in a stuck-at
  fault figure, which the project does not have.
- Setup at SS fell from +31.9 to +26.0 ps with the spares: the tree is
  release 1.0's, but repair after the clusters sized and placed cells of a
  lane multiplier path differently (runs/signoff-04.rst, section 4).

## Build and test

`build/` is a link to a folder outside the checkout, made by hand. CI runs
.ci/run, which calls `make ci`, the test command. On a clean clone of commit
66534bf with an empty HOME it passed in 5.9 minutes. The Makefile targets are
listed below, with the run times of release-02 on 8 cores.

| Target                 | Does                                                                                                     |
|------------------------|----------------------------------------------------------------------------------------------------------|
| `make ci`              | the test command: testbench, coverage, mutants, unit tests, flow to placement, equivalence, early sign-off, floorplan check |
| `make`                 | every stage from synthesis to the GDS (about 1.5 minutes)                                                |
| `make signoff`         | layout, sign-off of the closed macro, own checks, Vt recovery, sign-off of the recovered macro, own checks (about 38 minutes) |
| `make handoff`         | hand-off views of the recovered macro after `make signoff`, and their checks (about 2 minutes)           |
| `make bench`           | the testbench runs under sign-off (`--only lock,design,bench`)                                           |
| `make unit`            | unit tests of the FFT, CORDIC, canceller, ring node, input stage and range sum                           |
| `make synth`           | synthesis                                                                                                |
| `make floorplan`       | floorplan, pins, power grid and scan flops                                                               |
| `make place`           | placement and scan stitching                                                                             |
| `make cts`             | clock trees, timing repair and the spare cells                                                           |
| `make grt`             | global routing                                                                                           |
| `make route`           | detailed routing                                                                                         |
| `make eco`             | the ECO stage on the routed database: repairs, hold padding, fill                                        |
| `make gds`             | the GDS of the final database                                                                            |
| `make vt`              | the Vt recovery on the closed database, after its sign-off run                                           |
| `make early`           | early sign-off on the placed design                                                                      |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers                                     |
| `make equiv`           | equivalence of the placed netlist to the RTL                                                             |
| `make check-views`     | checks of the hand-off views; `make check-views-bad` shows each failing on a bad input                   |
| `make picture`         | pictures of the routed design, its congestion and the spare clusters                                     |
| `make clean`           | removes the build folder of the design                                                                   |

`make signoff SIGNOFF_FLAGS=--record` also records the figures in
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars.
The project's own checks (scan shift simulation, four-state check after
reset, Vt mix, SRAM clock lead and spare cells) are the targets `checks`,
`checks-vt`, `scan-sim`, `xcheck`, `vt-mix`, `port-clock` and `spares` of
scripts/checks.mk. The
faults that the sign-off runs plant for them are in tests/faults/.

The model cases in tests/cases/ are written by `python3 model/gen_cases.py`
from the reference model, and `python3 tests/model/test_model.py` checks the
model and the committed cases against each other. The bad floorplan and the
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
