# Carpolite-OTDR

Carpolite-OTDR is the correlating fault locator of a coherent line terminal's
DSP. It correlates the backscatter of the live transmit signal with the
transmit waveform over 512 range bins of 0.4 m, sums the correlation
magnitude over frames and streams the sums out, so that breaks and bad splices
are found while traffic runs. It is one hard macro, `otdr`, on ASAP7 at
1.0 GHz, with ten SRAM macros, and it is placed twice in the DSP top, once for
each line port. The plan estimated about 52,000 cells; synthesis gives
59,446 cells at LANES = 8 (13,812 of them flops), and the routed macro holds
67,773 placed cells.

![Routed layout of the otdr macro, run signoff-03](runs/signoff-03/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
placement in the DSP top in [doc/integration.rst](doc/integration.rst), and
the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 is tagged `v1.0`. From a fresh clone of commit 6fce53a,
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for the closed and
the recovered macro under the release bars, with the figures equal to those
recorded by signoff-03, and `make handoff` then built every view and passed
its checks (run release-01). Its final DEFs and its views, the GDS aside,
were equal byte for byte to those of signoff-03. The commits after 6fce53a change
only documents and run records. To rebuild the release, run `make signoff`
(46 minutes on 8 cores in release-01), then `make handoff` (2 minutes).

The hand-off for the DSP top is the recovered macro: GDS, abstract LEF,
final netlist, SPEF and Liberty at SS, TT and FF, and one standalone SDC for
each mode, in build/handoff/. doc/integration.rst describes them.

## Targets and results

One `make signoff` from a fresh clone of commit 6e50699 (run signoff-03)
built the closed macro from the RTL through the ECO stage, and the Vt
recovery on it. The sign-off command gave SIGNOFF PASS for both, the closed
macro (signoff/otdr.toml) and the recovered one (signoff/otdr_vt.toml), with
the locked limits compared and eight planted faults caught, and the
project's own checks passed on both databases. The recovered macro is the
one handed off. The targets and its measured figures are listed below.
Records are in [runs/](runs/README.rst). Timing and drop figures through the
SRAMs rest on their typical-only views and are estimates.

| Target                                         | Required                  | Measured (signoff-03, commit 6e50699)              |
|------------------------------------------------|---------------------------|----------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV   | 1.0 GHz                   | +32.3 ps worst slack (closed macro +31.9 ps)       |
| Hold at FF, 10 ps uncertainty                  | met                       | +12.5 ps worst slack (both macros)                 |
| Ring clock, asynchronous                       | 100 MHz                   | timed at 10 ns, every slack item passes            |
| Scan shift, eight chains                       | 100 MHz                   | +761.8 ps setup, +12.5 ps hold; shift simulation passes |
| Port budgets (650, 400, 450 ps, 45% of ring)   | as specified              | constrained as specified, met                      |
| Outline                                        | about 3:2 at 52%          | core 192.19 x 127.44 um, die 196.51 x 131.76 um (25,892 um2, locked goal met) |
| Edges and layers                               | as specified, M1 to M7    | floorplan check and routing check pass             |
| Static IR drop per rail                        | at most 2%                | 1.907% VDD, 1.615% VSS                             |
| SLVT share of cells                            | at most 25%               | 4.3% (closed macro 5.7%)                           |
| RVT share of cells                             | at least 30%              | 88.9% (closed macro 80.4%)                         |
| TT leakage, closed and recovered               | reported                  | 1.338 mW and 1.327 mW (standard cells 46.2 and 35.7 uW) |
| Setup and hold kept by the Vt recovery         | no loss at either corner  | setup +31.9 ps before, +32.3 ps after; hold +12.5 ps before and after |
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
  modes at SS, TT and FF (signoff-03), including DRC, LVS, static drop,
  gate-level simulation, coverage (100% of lines, 99.5% of branches),
  mutants (30 of 30, 19 of 20 in control logic), the lock and the planted
  faults. `otdr` is one flat level, so its sign-off timing is already flat.
- The own checks pass on both databases: scan shift simulation through all
  eight chains, four-state check of the control outputs and of every reset
  register after reset, Vt mix, SRAM clock lead at FF, and the floorplan
  check. Each is seen to fail on a planted fault in every whole run.
- The ECO stage (flow/eco.tcl) is a stage of the flow. It pads hold ends
  with spare setup slack to 10 ps at sign-off (specification, section 7.7),
  which took the worst hold at FF from +7.0 to +12.5 ps.
- The Vt recovery keeps the closed design's worst setup and hold as its
  floors (specification, section 7.8) and saves 11.5 uW at TT.
- `make handoff` builds every view from the recovered database and its own
  sign-off extraction, and its checks of the LEF, the Liberty views and the
  standalone SDCs pass (24 items), and fail on 14 bad inputs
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

## Build and test

`build/` is a link to a folder outside the checkout, made by hand. CI runs
.ci/run, which calls `make ci`, the test command. On a clean clone of commit
f507bff with an empty HOME it passed in 7.8 minutes. The Makefile targets are
listed below, with the run times of signoff-03 on 8 cores.

| Target                 | Does                                                                                                     |
|------------------------|----------------------------------------------------------------------------------------------------------|
| `make ci`              | the test command: testbench, coverage, mutants, unit tests, flow to placement, equivalence, early sign-off, floorplan check |
| `make`                 | every stage from synthesis to the GDS (about 1.5 minutes)                                                |
| `make signoff`         | layout, sign-off of the closed macro, own checks, Vt recovery, sign-off of the recovered macro, own checks (about 41 minutes) |
| `make handoff`         | hand-off views of the recovered macro after `make signoff`, and their checks (about 2 minutes)           |
| `make bench`           | the testbench runs under sign-off (`--only lock,design,bench`)                                           |
| `make unit`            | unit tests of the FFT, CORDIC, canceller, ring node, input stage and range sum                           |
| `make synth`           | synthesis                                                                                                |
| `make floorplan`       | floorplan, pins, power grid and scan flops                                                               |
| `make place`           | placement and scan stitching                                                                             |
| `make cts`             | clock trees and timing repair                                                                            |
| `make grt`             | global routing                                                                                           |
| `make route`           | detailed routing                                                                                         |
| `make eco`             | the ECO stage on the routed database: repairs, hold padding, fill                                        |
| `make gds`             | the GDS of the final database                                                                            |
| `make vt`              | the Vt recovery on the closed database, after its sign-off run                                           |
| `make early`           | early sign-off on the placed design                                                                      |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers                                     |
| `make equiv`           | equivalence of the placed netlist to the RTL                                                             |
| `make check-views`     | checks of the hand-off views; `make check-views-bad` shows each failing on a bad input                   |
| `make picture`         | pictures of the routed design and its congestion                                                         |
| `make clean`           | removes the build folder of the design                                                                   |

`make signoff SIGNOFF_FLAGS=--record` also records the figures in
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars.
The project's own checks (scan shift simulation, four-state check after
reset, Vt mix and SRAM clock lead) are the targets `checks`, `checks-vt`,
`scan-sim`, `xcheck`, `vt-mix` and `port-clock` of scripts/checks.mk. The
faults that the sign-off runs plant for them are in tests/faults/.

The model cases in tests/cases/ are written by `python3 model/gen_cases.py`
from the reference model, and `python3 tests/model/test_model.py` checks the
model and the committed cases against each other. The bad floorplan and the
bad hand-off views in tests/cases/floorplan_bad/ and tests/cases/views_bad/
are written by hand.

## Tools

- `signoff`, the sign-off command of the machine. Only SIGNOFF PASS is signed
  off.
- Synthesis, place and route, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst).
- OpenROAD for the layout pictures, the floorplan check and the checks of the
  hand-off views, KLayout for the GDS, and Python 3 for the reference model.
