# Carpolite-OTDR

Carpolite-OTDR is the correlating fault locator of a coherent line terminal's
DSP. It correlates the backscatter of the live transmit signal with the
transmit waveform over 512 range bins of 0.4 m, sums the correlation
magnitude over frames and streams the sums out, so that breaks and bad splices
are found while traffic runs. It is one hard macro, `otdr`, on ASAP7 at
1.0 GHz, with about 52,000 cells (estimated) and ten SRAM macros, and it is
placed twice in the DSP top, once for each line port.

![Routed layout of the otdr macro, run flow-04](runs/flow-04/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
placement in the DSP top in [doc/integration.rst](doc/integration.rst), and
the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The whole sign-off run signoff-01 gave SIGNOFF PASS on the routed design of
run flow-04, and the project's own checks passed on the same database. The
Vt recovery ECO (run vt-01) then swapped 6,509 cells to RVT on the routed
database, and its own configuration, signoff/otdr_vt.toml, gave SIGNOFF PASS
with the Vt mix met. The targets
and the measured figures are listed below, each with the run that gave it
and the commit that holds the design it was measured on. Records are in
[runs/](runs/README.rst). Timing and drop figures through the SRAMs rest on
their typical-only views and are estimates.

| Target                                         | Required                  | Measured                                   | Run        | Commit  |
|------------------------------------------------|---------------------------|--------------------------------------------|------------|---------|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV   | 1.0 GHz                   | +32.2 ps worst slack                       | signoff-01 | 959a14b |
| Hold at FF, 10 ps uncertainty                  | met                       | +7.0 ps worst slack                        | signoff-01 | 959a14b |
| Ring clock, asynchronous                       | 100 MHz                   | timed at 10 ns, every slack item passes    | signoff-01 | 959a14b |
| Scan shift, eight chains                       | 100 MHz                   | +761.8 ps setup, +7.0 ps hold; shift simulation passes | signoff-01 | 959a14b |
| Port budgets (650, 400, 450 ps, 45% of ring)   | as specified              | constrained as specified, met              | signoff-01 | 959a14b |
| Outline                                        | about 3:2 at 52%          | core 192.19 x 127.44 um, die 196.51 x 131.76 um | flow-04 | 959a14b |
| Edges and layers                               | as specified, M1 to M7    | floorplan check and routing check pass     | signoff-01 | 959a14b |
| Static IR drop per rail                        | at most 2%                | 1.907% VDD, 1.615% VSS                     | signoff-01 | 959a14b |
| SLVT share of cells                            | at most 25%               | 5.7%                                       | signoff-01 | 959a14b |
| RVT share of cells                             | at least 30%              | 80.3%                                      | signoff-01 | 959a14b |
| TT leakage, closed database                    | reported                  | 1.34 mW                                    | signoff-01 | 959a14b |
| TT leakage, recovered database                 | reported                  | 1.325 mW (standard cells 46.2 to 33.9 uW)  | vt-01      | 2f5fd36 |
| Throughput                                     | at least 8 MACs per cycle | 8.0                                        | signoff-01 | 959a14b |
| Results against the model                      | bit for bit               | 12 of 12 runs on RTL, 24 of 24 on netlists | signoff-01 | 959a14b |
| Cells                                          | about 52,000 (estimate)   | 59,446 after synthesis                     | signoff-01 | 959a14b |

## RTL freeze

The RTL is frozen at commit 11b3cbb. At the first placement of that RTL the
standard cells with their scan flops take 9,623.5 um2 and the ten macros
3,183.5 um2, so 52% starting utilization at 3:2 gives a core of
192.19 x 127.44 um and, with a margin of 2.16 um, a die of
196.51 x 131.76 um (run flow-04). From here on an RTL change needs a reason
from a report, a review or a failing test.

## Closed and open items

Closed: the findings of the design reviews (R1 to R19) are settled in the
specification, each with the test or run that covers it. signoff-01 passed
every check of the command in both modes at SS, TT and FF, including DRC,
LVS, static drop, gate-level simulation, coverage (100% of lines, 99.5% of
branches) and mutants (30 of 30, 19 of 20 in control logic). The own scan
shift simulation, four-state reset check, Vt mix and SRAM clock lead check
passed on the same database. `otdr` is one flat level, so its sign-off
timing is already flat.

The recovered database (vt-01) passed a whole run of signoff/otdr_vt.toml,
with the RTL, placement, pins, outline and clock tree frozen against the
closed database, setup +10.3 ps at SS and hold +7.0 ps at FF, and the own
checks passed on it; SLVT is 4.0% and RVT 90.0% of cells.

Open: the hand-off views are still written from the closed database, not
the recovered one; the shift-mode timing of `scan_en` in the
hand-off Liberty views, which are written from the functional constraints
only; the thin hold
margin at FF (+7.0 ps) and drop margin (1.907% of 2%). Surviving mutant 101
of the canceller cannot be seen at the ports under legal traffic.

## Build and test

`build/` is a link to a folder outside the checkout, made by hand. CI runs .ci/run, which calls `make ci`; on a clean clone of commit aca80e4 with an empty HOME it passed in about 8 minutes. The
Makefile targets are listed below.

| Target                 | Does                                                                                                     |
|------------------------|----------------------------------------------------------------------------------------------------------|
| `make ci`              | the test command: testbench, coverage, mutants, unit tests, flow to placement, equivalence, early sign-off, floorplan check |
| `make`                 | every stage from synthesis to the GDS                                                                    |
| `make signoff`         | the whole sign-off on the GDS and the final database                                                     |
| `make bench`           | the testbench runs under sign-off (`--only lock,design,bench`)                                           |
| `make unit`            | unit tests of the FFT, CORDIC, canceller, ring node, input stage and range sum                           |
| `make synth`           | synthesis                                                                                                |
| `make floorplan`       | floorplan, pins, power grid and scan flops                                                               |
| `make place`           | placement and scan stitching                                                                             |
| `make cts`             | clock trees and timing repair                                                                            |
| `make grt`             | global routing                                                                                           |
| `make route`           | detailed routing, fill and extraction                                                                    |
| `make gds`             | the GDS of the routed design                                                                             |
| `make handoff`         | hand-off views after `make signoff`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC     |
| `make early`           | early sign-off on the placed design                                                                      |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers                                     |
| `make equiv`           | equivalence of the placed netlist to the RTL                                                             |
| `make picture`         | a picture of the placed design                                                                           |
| `make clean`           | removes the build folder of the design                                                                   |

The project's own checks (scan shift simulation, four-state check after
reset, Vt mix and SRAM clock lead) are the targets `checks`, `scan-sim`,
`xcheck`, `vt-mix` and `port-clock` of scripts/checks.mk.

The test cases in tests/cases/ are written by `python3 model/gen_cases.py`
from the reference model, and `python3 tests/model/test_model.py` checks the
model and the committed cases against each other.

## Tools

- `signoff`, the sign-off command of the machine. Only SIGNOFF PASS is signed
  off.
- Synthesis, place and route, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst).
- OpenROAD for the layout pictures and the floorplan check, and Python 3 for
  the reference model.
