#!/usr/bin/env python3
# ============================================================================
# worst_paths.py    Worst setup and hold paths from a timing run
# ============================================================================

import pathlib
import re
import sys

timing = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

for report in sorted(timing.glob("*/*/*.rpt")):
    kind = report.stem
    if kind not in ("setup", "hold"):
        continue
    mode, corner = report.parts[-3], report.parts[-2]
    paths = [p for p in report.read_text().split("\n\n\n") if "slack" in p]
    if not paths:
        sys.exit(f"no path in {report}")

    # Worst slack first
    def slack(path):
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack", path, re.MULTILINE)
        if not found:
            sys.exit(f"unparsed path in {report}")
        return float(found.group(1))

    worst = min(paths, key=slack)
    target = out / f"{kind}_{mode}_{corner}.txt"
    target.write_text(f"# Worst {kind} path, mode {mode}, corner {corner}, from {report.name}\n"
                      f"# written by scripts/worst_paths.py\n\n{worst.strip()}\n")
    print(f"{target}: slack {slack(worst):.4f} ns")
