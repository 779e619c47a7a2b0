# ============================================================================
# compare_floorplan.py    Outline, macros and pins against a floorplan DEF
# ============================================================================

import re
import sys


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;", text, re.M)
    if die is None:
        sys.exit("FAIL %s: no DIEAREA" % path)
    macros = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (fake\S+)\s+\+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.M):
        name, master, status, x, y, orient = match.groups()
        macros[name] = (master, status, x, y, orient)
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", block.group(1))[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if layer is None or place is None:
            sys.exit("FAIL %s: pin %s has no placed shape" % (path, name))
        pins[name] = layer.groups() + place.groups()
    return die.group(0), macros, pins


base_die, base_macros, base_pins = read_def(sys.argv[1])
trial_die, trial_macros, trial_pins = read_def(sys.argv[2])
failed = False

print("base  %s" % base_die)
print("trial %s" % trial_die)
if base_die != trial_die:
    print("FAIL outline differs")
    failed = True

moved = sorted(name for name in set(base_macros) | set(trial_macros)
               if base_macros.get(name) != trial_macros.get(name))
print("macros: %d in base, %d in trial, %d differ" % (len(base_macros), len(trial_macros), len(moved)))
for name in moved:
    print("  FAIL %s: %s against %s" % (name, trial_macros.get(name), base_macros.get(name)))
    failed = True

differ = sorted(name for name in set(base_pins) | set(trial_pins) if base_pins.get(name) != trial_pins.get(name))
print("pins: %d in base, %d in trial, %d differ" % (len(base_pins), len(trial_pins), len(differ)))
for name in differ[:20]:
    print("  FAIL %s: %s against %s" % (name, trial_pins.get(name), base_pins.get(name)))
    failed = True

if not base_macros or not base_pins:
    print("FAIL the base floorplan holds no macros or pins")
    failed = True
print("FAIL" if failed else "PASS floorplan equal to the base")
sys.exit(1 if failed else 0)
