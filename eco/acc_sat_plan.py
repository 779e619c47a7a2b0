#!/usr/bin/env python3
# ============================================================================
# acc_sat_plan.py    Spare-cell plan of the ACC_SAT metal change
# ============================================================================

import argparse
import collections
import glob
import gzip
import random
import re
import sys

# ----------------------------------------------------------------------------
# Netlist, placement and cell functions
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def clean(net):
    return net.lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
            pins[pin.group(1)] = clean(pin.group(2))
        cells[clean(name)] = (master, pins)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fake") and pin.startswith("rd_out")):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)")
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def read_top_layers(path):
    """Highest routing layer of each net's wire in a DEF."""
    tops = {}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = clean(block.split(None, 1)[0]).replace("\\", "")
        layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", block)]
        layers += [int(via[1]) for via in re.findall(r"VIA(\d)(\d)", block)]
        tops[name] = max(layers) if layers else 0
    return tops


def read_functions(platform):
    functions = {}
    for path in glob.glob(platform + "/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"):
        if "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pin_pattern = r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output\"?\s*;[^{}]*?function\s*:\s*\"([^\"]+)\""
            for pin in re.finditer(pin_pattern, body, re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions

# ----------------------------------------------------------------------------
# Bit-parallel simulation of combinational cones
# ----------------------------------------------------------------------------

# Each net holds one Python integer, one bit a random vector. Registers,
# ports and ties are the leaves of a cone.

VECTORS = 4096
MASK = (1 << VECTORS) - 1


class Simulator:
    def __init__(self, cells, driver, loads, functions):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.functions = functions
        self.compiled = {}

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fake", "TIE"))

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
            inputs = sorted(set(re.findall(r"[A-Z][A-Z0-9]*", expression)))
            body = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v_\1", expression)
            self.compiled[key] = (eval("lambda " + ",".join("v_" + name for name in inputs) + ": " + body), inputs)
        return self.compiled[key]

    def cone(self, roots):
        order = []
        seen = set()
        leaves = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_leaf(net):
                leaves.add(net)
                continue
            stack.append((net, True))
            name, pin = self.driver[net]
            for input_pin, input_net in self.cells[name][1].items():
                if input_pin not in OUTPUT_PINS:
                    stack.append((input_net, False))
        return order, leaves

    def run(self, order, values):
        for net in order:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            function, inputs = self.gate(master, pin)
            values[net] = function(*[values[pins[p]] for p in inputs]) & MASK
        return values

    def register_of(self, net):
        if net not in self.driver:
            return None, None
        name, pin = self.driver[net]
        return re.sub(r"\$.*", "", name), pin


def bits(values, bit):
    word = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            word |= 1 << index
    return word


def leaf_values(sim, leaves, registers, rng):
    """Leaf vectors: listed registers take their values, the rest are random."""
    values = {}
    for net in leaves:
        register, pin = sim.register_of(net)
        master = sim.cells[sim.driver[net][0]][0] if net in sim.driver else ""
        if register in registers:
            word = registers[register]
            values[net] = (MASK ^ word) if pin == "QN" else word
        elif master.startswith("TIEHI"):
            values[net] = MASK
        elif master.startswith("TIELO"):
            values[net] = 0
        else:
            values[net] = rng.getrandbits(VECTORS)
    return values


def matches(sim, order, values, targets):
    """Nets of a cone equal to a target function or to its complement."""
    found = collections.defaultdict(list)
    for net in order:
        for name, word in targets.items():
            if values[net] == word:
                found[name].append(net)
            elif values[net] == MASK ^ word:
                found["~" + name].append(net)
    return found

# ----------------------------------------------------------------------------
# Spares and clock leaves
# ----------------------------------------------------------------------------

class Spares:
    def __init__(self, cells, places, prefix):
        self.free = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            match = re.match(re.escape(prefix) + r"(.+)_([a-z0-9]+x\d+)_(\d+)$", name)
            if match and name in places:
                kind = master.split("_")[0]
                self.free[kind].append(name)
        self.places = places
        self.used = []

    def take(self, kind, near):
        names = self.free[kind]
        if not names:
            sys.exit(f"acc_sat_plan: no spare {kind} left")
        best = min(names, key=lambda n: (abs(self.places[n][0] - near[0]) + abs(self.places[n][1] - near[1]), n))
        names.remove(best)
        self.used.append(best)
        return best


def nearest_leaf(cells, driver, places, clock_net, point, tops, low_layer):
    """The leaf net of clock_net's tree, wired below low_layer if one is,
    whose buffer is nearest to point."""
    match = re.match(r"clknet_leaf_\d+_(.+)$", clock_net)
    if not match:
        sys.exit(f"acc_sat_plan: {clock_net} is not a clock leaf net")
    tree = re.compile(r"clknet_leaf_\d+_" + re.escape(match.group(1)) + "$")
    leaves = [net for net in driver if tree.match(net)]

    def rank(net):
        x, y = places[driver[net][0]]
        return (tops.get(net, 0) > low_layer, abs(x - point[0]) + abs(y - point[1]), net)
    return min(leaves, key=rank)


def reset_tree(cells, driver, loads, flop):
    """Nets of a synchronized reset's buffer tree with their polarity: 1 where
    the net is high in reset. The synchronizer's last flop holds sync_n."""
    name = [n for n in cells if n.split("$")[0] == flop][0]
    start = cells[name][1]["QN"]
    tree = {start: 1}
    stack = [start]
    while stack:
        net = stack.pop()
        for load, pin in loads[net]:
            master = cells[load][0]
            if master.startswith(("BUF", "INV")) and "Y" in cells[load][1]:
                output = cells[load][1]["Y"]
                if output not in tree:
                    tree[output] = tree[net] ^ master.startswith("INV")
                    stack.append(output)
    return tree

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--hold-stages", type=int, default=5)
    parser.add_argument("--low-layer", type=int, default=4)
    parser.add_argument("--clock-layer", type=int, default=5)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, driver, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    tops = read_top_layers(args.def_file)
    sim = Simulator(cells, driver, loads, read_functions(args.platform))
    spares = Spares(cells, places, args.prefix)
    rng = random.Random(1)
    rows = []
    checks = []

    def instance(prefix):
        names = [name for name in cells if name.split("$")[0] == prefix]
        if len(names) != 1:
            sys.exit(f"acc_sat_plan: {prefix} matches {len(names)} cells")
        return names[0]

    def pin_net(prefix, pin):
        return cells[instance(prefix)][1][pin]

    def centre(names):
        points = [places[name] for name in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place_gate(kind, inputs, output, job, near):
        name = spares.take(kind, near)
        for pin, net in inputs.items():
            rows.append(("input", name, pin, net, job))
        output_pin = "QN" if kind.startswith("SDF") else "Y"
        rows.append(("output", name, output_pin, output, job))
        return name

    def place_flop(d_net, output, clock, job, near):
        """A spare flop on the leaf nearest to it: of clock's tree, or of a
        list of leaf nets."""
        name = spares.take("SDFHx1", near)
        if isinstance(clock, list):
            x, y = places[name]
            leaf = min(clock, key=lambda net: (tops.get(net, 0) > args.clock_layer,
                                               abs(places[driver[net][0]][0] - x) + abs(places[driver[net][0]][1] - y), net))
        else:
            leaf = nearest_leaf(cells, driver, places, clock, places[name], tops, args.clock_layer)
        rows.append(("input", name, "D", d_net, job))
        rows.append(("clock", name, "CLK", leaf, job))
        rows.append(("output", name, "QN", output, job))
        return name

    def pick(found, name, near):
        """The matching net that is wired below the change's top layer, if
        any is, and whose driver lies nearest to near. A net wired higher
        would be routed again on the upper masks once it gains a pin."""
        nets = found.get(name, [])
        if not nets:
            return None

        def rank(net):
            x, y = places[driver[net][0]]
            return (tops.get(net, 0) > args.low_layer, abs(x - near[0]) + abs(y - near[1]), net)
        return min(nets, key=rank)

    def probe(roots, registers, targets):
        """Simulates the cone of roots and returns the nets equal to each
        target, with the values of the cone."""
        order, leaves = sim.cone(roots)
        values = sim.run(order, leaf_values(sim, leaves, registers, rng))
        return matches(sim, order, values, targets), values

    core_reset = "u_core_reset.sync_n"
    ring_reset = "u_ring_reset.sync_n"
    core_reset_nets = {"rst": [net for net, high in reset_tree(cells, driver, loads, core_reset).items() if high]}
    ring_reset_nets = {"rst": [net for net, high in reset_tree(cells, driver, loads, ring_reset).items() if high]}

    # ------------------------------------------------------------------
    # Lanes: write_sat <= ~rst & acc_5 & (I or Q part saturated)
    # ------------------------------------------------------------------

    lane_flags = []
    for lane in range(args.lanes):
        unit = f"u_lane[{lane}].u_mac."
        data = [instance(unit + f"write_data[{bit}]") for bit in range(48)]
        roots = [cells[name][1]["D"] for name in data]
        acc_5 = instance(unit + "acc_5")
        write_en = instance(unit + "write_en")
        roots.append(cells[acc_5][1]["D"])
        roots.append(cells[write_en][1]["D"])
        order, leaves = sim.cone(roots)

        accumulators = {}
        products = {}
        for part in ("i", "q"):
            accumulators[part] = []
            products[part] = []
            for _ in range(VECTORS):
                roll = rng.random()
                if roll < 0.4:
                    accumulators[part].append(rng.randrange(-2 ** 23, 2 ** 23))
                elif roll < 0.7:
                    accumulators[part].append(2 ** 23 - 1 - rng.randrange(0, 2 ** 18))
                else:
                    accumulators[part].append(-2 ** 23 + rng.randrange(0, 2 ** 18))
                roll = rng.random()
                if roll < 0.5:
                    products[part].append(rng.randrange(-2 ** 19, 2 ** 19))
                else:
                    products[part].append(rng.choice([2 ** 19 - 1 - rng.randrange(0, 64),
                                                      -2 ** 19 + rng.randrange(0, 64), rng.randrange(-64, 64)]))
        load = [rng.random() < 0.1 for _ in range(VECTORS)]
        reset = rng.getrandbits(VECTORS)
        acc_4 = rng.getrandbits(VECTORS)
        accumulate = rng.getrandbits(VECTORS)
        registers = {unit + "load_5": bits(load, 0), core_reset: MASK ^ reset, unit + "acc_4": acc_4,
                     unit + "acc_5": accumulate}
        for part in ("i", "q"):
            for bit in range(24):
                registers[unit + f"acc_5_{part}[{bit}]"] = bits(accumulators[part], bit)
            for bit in range(20):
                registers[unit + f"prod_{part}[{bit}]"] = bits(products[part], bit)
        values = sim.run(order, leaf_values(sim, leaves, registers, rng))

        targets = {"rst": reset, "write": accumulate & (MASK ^ reset)}
        for part in ("i", "q"):
            positive = []
            negative = []
            for accumulator, product, loading in zip(accumulators[part], products[part], load):
                total = (0 if loading else accumulator) + (product >> 1) + (product & 1)
                positive.append(total > 2 ** 23 - 1)
                negative.append(total < -2 ** 23)
            targets["pos_" + part] = bits(positive, 0)
            targets["neg_" + part] = bits(negative, 0)
        found = matches(sim, order, values, targets)
        near = centre(data)
        nets = {
            "pos_i": pick(found, "pos_i", near), "pos_q": pick(found, "pos_q", near),
            "neg_i_n": pick(found, "~neg_i", near), "neg_q_n": pick(found, "~neg_q", near),
        }
        # The write enable's next state is ~rst & acc_5, the write qualifier
        nets["write"] = pick(found, "write", near)
        for role, net in nets.items():
            if net is None:
                sys.exit(f"acc_sat_plan: lane {lane} has no net for {role}")

        # The select nets come late, after the adder, so they pass two gates
        # only: next = ~(no_negative & no_positive | ~write).
        tag = f"eco_acc_sat_lane{lane}"
        job = f"lane {lane} saturation flag"
        no_negative = place_gate("AND2x2", {"A": nets["neg_i_n"], "B": nets["neg_q_n"]}, tag + "_noneg", job, near)
        place_gate("NOR2x1", {"A": nets["pos_i"], "B": nets["pos_q"]}, tag + "_nopos", job, places[no_negative])
        place_gate("INVx2", {"A": nets["write"]}, tag + "_write_n", job, places[no_negative])
        place_gate("AOI22x1", {"A1": tag + "_noneg", "A2": tag + "_nopos", "B1": tag + "_write_n", "B2": tag + "_write_n"},
                   tag + "_next", job, places[no_negative])
        # Clocked from the leaf of the nearest accumulator data register, so
        # that it captures as late as the registers whose inputs it shares
        data_leaves = sorted(set(cells[name][1]["CLK"] for name in data))
        flop = place_flop(tag + "_next", tag + "_q_n", data_leaves, job, places[no_negative])
        lane_flags.append((lane, flop, tag + "_q_n"))

        # self-check: the new next state against the RTL's
        word = {
            "noneg": values[nets["neg_i_n"]] & values[nets["neg_q_n"]],
            "nopos": MASK ^ (values[nets["pos_i"]] | values[nets["pos_q"]]),
        }
        saturated = MASK ^ (word["noneg"] & word["nopos"])
        expected = (targets["pos_i"] | targets["neg_i"] | targets["pos_q"] | targets["neg_q"])
        checks.append((f"lane {lane} saturation", saturated == expected))
        checks.append((f"lane {lane} write qualifier", values[nets["write"]] == targets["write"]))
        print(f"lane {lane}: " + " ".join(f"{role}={net}(M{tops.get(net, 0)})" for role, net in nets.items()))

    # ------------------------------------------------------------------
    # Sequencer: st_sat_seen <= ~rst & OR of the lanes' flags
    # ------------------------------------------------------------------

    seen_flop = instance("u_seq.write_seen[0]")
    seq_point = centre([instance(f"u_seq.write_seen[{lane}]") for lane in range(args.lanes)])
    flags = sorted(lane_flags, key=lambda item: places[item[1]])
    pairs = []
    for index in range(0, len(flags), 2):
        first, second = flags[index], flags[index + 1]
        point = centre([first[1], second[1]])
        net = f"eco_acc_sat_any{first[0]}{second[0]}"
        place_gate("NAND2x1", {"A": first[2], "B": second[2]}, net, "lane flags OR", point)
        pairs.append((point, net))
    quads = []
    for index in range(0, len(pairs), 2):
        point = ((pairs[index][0][0] + pairs[index + 1][0][0] + 2 * seq_point[0]) / 4,
                 (pairs[index][0][1] + pairs[index + 1][0][1] + 2 * seq_point[1]) / 4)
        net = f"eco_acc_sat_none{index // 2}"
        place_gate("NOR2x1", {"A": pairs[index][1], "B": pairs[index + 1][1]}, net, "lane flags OR", point)
        quads.append(net)
    seq_rst = pick(core_reset_nets, "rst", seq_point)
    if seq_rst is None:
        sys.exit("acc_sat_plan: no reset net at the sequencer")
    place_gate("AND2x2", {"A": quads[0], "B": quads[1]}, "eco_acc_sat_none", "sequencer saturation seen", seq_point)
    place_gate("NOR2x1", {"A": seq_rst, "B": "eco_acc_sat_none"}, "eco_acc_sat_seen_next", "sequencer saturation seen", seq_point)
    place_flop("eco_acc_sat_seen_next", "eco_acc_sat_seen_n", cells[seen_flop][1]["CLK"], "sequencer saturation seen", seq_point)

    # ------------------------------------------------------------------
    # Ring node, core side: window and snapshot bit
    # ------------------------------------------------------------------

    snapshots = [instance(f"u_ring_node.snapshot[{bit}]") for bit in range(128, 132)]
    core_point = centre(snapshots)
    request, acknowledge, reset = (rng.getrandbits(VECTORS) for _ in range(3))
    found, _ = probe([cells[name][1]["D"] for name in snapshots],
                     {"u_ring_node.u_sync_req.q": request, "u_ring_node.snap_ack": acknowledge, core_reset: MASK ^ reset},
                     {"load": request & (MASK ^ acknowledge) & (MASK ^ reset)})
    load = pick(found, "load", core_point)
    load_n = pick(found, "~load", core_point)
    print(f"snapshot load: load={load} load_n={load_n} sequencer rst={seq_rst}")
    if load is None and load_n is None:
        sys.exit("acc_sat_plan: no snapshot load net")
    if load is None:
        place_gate("INVx2", {"A": load_n}, "eco_acc_sat_load", "snapshot load", core_point)
        load = "eco_acc_sat_load"
    if load_n is None:
        place_gate("INVx2", {"A": load}, "eco_acc_sat_load_n", "snapshot load", core_point)
        load_n = "eco_acc_sat_load_n"
    free_clock = cells[instance("u_ring_node.u_sync_req.meta")][1]["CLK"]
    ring_core_rst = pick(core_reset_nets, "rst", core_point)
    job = "saturation window"
    place_gate("OAI22x1", {"A1": "eco_acc_sat_seen_n", "A2": "eco_acc_sat_seen_n",
                           "B1": "eco_acc_sat_window_n", "B2": load}, "eco_acc_sat_window_keep", job, core_point)
    place_gate("INVx2", {"A": "eco_acc_sat_window_keep"}, "eco_acc_sat_window_keep_n", job, core_point)
    place_gate("NOR2x1", {"A": ring_core_rst, "B": "eco_acc_sat_window_keep_n"}, "eco_acc_sat_window_next", job, core_point)
    window_flop = place_flop("eco_acc_sat_window_next", "eco_acc_sat_window_n", free_clock, job, core_point)
    # The window runs on the free clock, which reaches its flop about 90 ps
    # before the gated clock reaches the snapshot flop, so the window's way to
    # the snapshot gets buffers for hold.
    job = "snapshot bit 132"
    window = "eco_acc_sat_window_n"
    for stage in range(args.hold_stages):
        delayed = f"eco_acc_sat_window_delay{stage}"
        place_gate("BUFx2", {"A": window}, delayed, job + " hold delay", core_point)
        window = delayed
    place_gate("AOI22x1", {"A1": load, "A2": window, "B1": load_n, "B2": "eco_acc_sat_snapshot_n"},
               "eco_acc_sat_snapshot_next", job, core_point)
    place_flop("eco_acc_sat_snapshot_next", "eco_acc_sat_snapshot_n", cells[snapshots[0]][1]["CLK"], job, core_point)

    # The window's scan output is its delayed copy, which meets hold into
    # registers of the gated core clock, as the snapshot bit does.
    scan_source = {window_flop: (window, cells[snapshots[0]][1]["CLK"])}

    # ------------------------------------------------------------------
    # Ring node, ring side: status bit and FLAGS bit 4
    # ------------------------------------------------------------------

    statuses = [instance(f"u_ring_node.status_ring[{bit}]") for bit in range(128, 132)]
    ring_point = centre(statuses)
    request, acknowledge, reset = (rng.getrandbits(VECTORS) for _ in range(3))
    found, _ = probe([cells[name][1]["D"] for name in statuses],
                     {"u_ring_node.snap_req": request, "u_ring_node.u_sync_ack.q": acknowledge, ring_reset: MASK ^ reset},
                     {"copy": request & acknowledge, "copy_live": request & acknowledge & (MASK ^ reset)})
    print("status copy:", {k: v[:3] for k, v in found.items()})
    copy = pick(found, "copy", ring_point) or pick(found, "copy_live", ring_point)
    copy_n = pick(found, "~copy", ring_point) or pick(found, "~copy_live", ring_point)
    ring_rst = pick(ring_reset_nets, "rst", ring_point)
    if ring_rst is None or (copy is None and copy_n is None):
        sys.exit("acc_sat_plan: no status copy or ring reset net")
    if copy is None:
        place_gate("INVx2", {"A": copy_n}, "eco_acc_sat_copy", "status copy", ring_point)
        copy = "eco_acc_sat_copy"
    if copy_n is None:
        place_gate("INVx2", {"A": copy}, "eco_acc_sat_copy_n", "status copy", ring_point)
        copy_n = "eco_acc_sat_copy_n"
    job = "status bit 132"
    place_gate("AOI22x1", {"A1": copy, "A2": "eco_acc_sat_snapshot_n", "B1": copy_n, "B2": "eco_acc_sat_status_n"},
               "eco_acc_sat_status_hold", job, ring_point)
    place_gate("INVx2", {"A": "eco_acc_sat_status_hold"}, "eco_acc_sat_status_hold_n", job, ring_point)
    place_gate("NOR2x1", {"A": ring_rst, "B": "eco_acc_sat_status_hold_n"}, "eco_acc_sat_status_next", job, ring_point)
    place_flop("eco_acc_sat_status_next", "eco_acc_sat_status_n", cells[statuses[0]][1]["CLK"], job, ring_point)

    # FLAGS bit 4 joins the read data of ring_out_data[4]. Reads of FLAGS
    # gave 0 there, so the old next state is ORed with the new term.
    outputs = [instance(f"u_ring_node.ring_out_data[{bit}]") for bit in range(8)]
    read_point = places[outputs[4]]
    address = [0x20 if rng.random() < 0.4 else rng.randrange(256) for _ in range(VECTORS)]
    count = [2 if rng.random() < 0.5 else rng.randrange(4) for _ in range(VECTORS)]
    execute, write, reset = (rng.getrandbits(VECTORS) for _ in range(3))
    registers = {"u_ring_node.packet_exec": execute, "u_ring_node.packet_write": write, ring_reset: MASK ^ reset}
    for bit in range(8):
        registers[f"u_ring_node.packet_addr[{bit}]"] = bits(address, bit)
    for bit in range(2):
        registers[f"u_ring_node.byte_count[{bit}]"] = bits(count, bit)
    flags_address = bits([value == 0x20 for value in address], 0)
    read = bits([value == 2 for value in count], 0) & execute & (MASK ^ write)
    found, values = probe([cells[name][1]["D"] for name in outputs], registers,
                          {"read": read, "flags": flags_address})
    read_n = pick(found, "~read", read_point)
    flags_n = pick(found, "~flags", read_point)
    read_rst = pick(ring_reset_nets, "rst", read_point)
    old_next = cells[outputs[4]][1]["D"]
    print(f"FLAGS read: read_n={read_n} flags_n={flags_n} ring_rst={read_rst} status ring_rst={ring_rst} old={old_next}")
    for net in (load, load_n, ring_core_rst, seq_rst, copy, copy_n, ring_rst, read_n, flags_n, read_rst, old_next):
        if tops.get(net, 0) > args.low_layer:
            print(f"note: {net} is wired up to M{tops[net]}")
    if None in (read_n, flags_n, read_rst):
        sys.exit("acc_sat_plan: no FLAGS read select")
    checks.append(("FLAGS reads gave 0 in bit 4", values[old_next] & read & flags_address == 0))
    job = "FLAGS bit 4 read"
    place_gate("NOR2x1", {"A": read_n, "B": flags_n}, "eco_acc_sat_flags_read", job, read_point)
    place_gate("NOR2x1", {"A": read_rst, "B": "eco_acc_sat_status_n"}, "eco_acc_sat_flags_bit", job, read_point)
    place_gate("AOI22x1", {"A1": "eco_acc_sat_flags_read", "A2": "eco_acc_sat_flags_bit", "B1": old_next, "B2": old_next},
               "eco_acc_sat_out4_next_n", job, read_point)
    place_gate("INVx2", {"A": "eco_acc_sat_out4_next_n"}, "eco_acc_sat_out4_next", job, read_point)
    rows.append(("input", outputs[4], "D", "eco_acc_sat_out4_next", job))

    # ------------------------------------------------------------------
    # Scan: each new flop joins a chain of its clock, in front of the
    # nearest chain flop that a flop (not a lockup latch) feeds and whose
    # clock comes from the same gate or root, so that the new link sees
    # little skew. It takes that flop's scan enable.
    # ------------------------------------------------------------------

    def tree_of(leaf):
        return re.sub(r"^clknet_leaf_\d+_", "", leaf)

    def clock_port(net):
        while net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
            if net is None:
                return None
        return net

    chains = collections.defaultdict(list)
    for line in open(args.chains):
        words = line.split()
        if len(words) == 3:
            chains[int(words[0])].append(words[2])
    new_flops = [(row[1], row[3]) for row in rows if row[0] == "clock"]
    outputs_of = {row[1]: row[3] for row in rows if row[0] == "output" and row[2] == "QN"}
    taken = set()
    for flop, leaf in new_flops:
        domain = clock_port(leaf)
        scan_out, follower_leaf = scan_source.get(flop, (outputs_of[flop], leaf))
        best = None
        for chain, elements in chains.items():
            for position, element in enumerate(elements):
                name = element
                if element.startswith("scan_lockup_") or name in taken or position == 0:
                    continue
                feeder = driver.get(cells[name][1]["SI"], (None, None))[0]
                if feeder is None or cells[feeder][0].startswith("DLL") or clock_port(cells[name][1]["CLK"]) != domain:
                    continue
                # a synchronizer's first stage keeps its own second behind it
                if ".meta" in feeder or tree_of(cells[name][1]["CLK"]) != tree_of(follower_leaf):
                    continue
                # links whose scan nets run above the change's layers would
                # be routed again on the upper masks
                high = max(tops.get(cells[name][1]["SI"], 0), tops.get(cells[name][1]["SE"], 0)) > args.low_layer
                x, y = places[name]
                distance = (high, abs(x - places[flop][0]) + abs(y - places[flop][1]))
                if best is None or distance < best[0]:
                    best = (distance, chain, position, name)
        if best is None:
            sys.exit(f"acc_sat_plan: no chain of {domain} for {flop}")
        _, chain, position, follower = best
        taken.add(follower)
        job = f"scan, chain {chain} in front of {follower}"
        rows.append(("input", flop, "SI", cells[follower][1]["SI"], job))
        rows.append(("input", flop, "SE", cells[follower][1]["SE"], job))
        rows.append(("input", follower, "SI", scan_out, job))
        chains[chain].insert(position, flop)
    with open(args.chains_out, "w") as out:
        for chain in sorted(chains):
            for position, element in enumerate(chains[chain]):
                out.write(f"{chain} {position} {element}\n")

    with open(args.out, "w") as plan:
        plan.write("# generated by eco/acc_sat_plan.py from the base database; do not edit\n")
        for row in rows:
            plan.write("\t".join(row) + "\n")
    for name, passed in checks:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    print(f"{len(set(r[1] for r in rows))} spares used")


if __name__ == "__main__":
    main()
