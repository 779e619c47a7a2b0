#!/usr/bin/env python3
# ============================================================================
# eco_design.py    Design description of the patched sources
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("root")
parser.add_argument("target")
parser.add_argument("--period", type=float, help="core clock period and target in ns, if not the source's")
parser.add_argument("--cases", help="folder of the testbench cases, if not the sources' own")
parser.add_argument("--sdc", default="eco/otdr_func.sdc", help="functional constraints of the flow")
arguments = parser.parse_args()

root = arguments.root
design = json.load(open(arguments.source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The change's constraints read the 1.1 ones and add the crossing of its
# spare flops
design["flow"]["sdc"] = [arguments.sdc]

# Cases are made for one core period, which the testbench checks against its
# own, so a faster grade brings its own cases.
cases = f"{root}/tests/cases"
if arguments.period is not None:
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]
    core["period_ns"] = arguments.period
    core["target_ns"] = arguments.period
if arguments.cases:
    cases = arguments.cases
    bench["data"] = [cases]

# The testbench reads its cases below the project root unless told where
bench["plusargs"] = [f"{args} +cases={cases}/" for args in bench["plusargs"]]

with open(arguments.target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
