#!/usr/bin/env python3
# ============================================================================
# net_changes.py    Nets whose wires differ between two DEFs
# ============================================================================

import re
import sys


def routes(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        start = block.find("+ ROUTED")
        nets[name] = block[start:] if start >= 0 else ""
    return nets


before, after = routes(sys.argv[1]), routes(sys.argv[2])
print(f"# Nets whose wires differ from {sys.argv[1]} in {sys.argv[2]}")
print("# written by scripts/net_changes.py: net, new or changed, layers of its wire after the change")
for name in sorted(after):
    if after[name] != before.get(name, after[name]) or name not in before:
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d)", after[name])))
        print(f"{name:55s} {'new' if name not in before else 'changed':8s} {' '.join(layers)}")
