#!/usr/bin/env python3
# ============================================================================
# eco_design.py    Design description of the patched sources
# ============================================================================

import json
import sys

source, root, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The change's constraints read the 1.1 ones and add the crossing of its
# spare flops
design["flow"]["sdc"] = ["eco/otdr_func.sdc"]

# The testbench reads its cases below the project root unless told where
bench["plusargs"] = [f"{args} +cases={root}/tests/cases/" for args in bench["plusargs"]]

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
