#!/usr/bin/env python3
"""Netlist patch of a metal-only change, on spare gates of the released layout.

Each differing compare point is a register's data input. Both netlists are simulated on the
same register states; where they part, the points' data must flip. A net of the point's fan-in
can carry that flip if the data follows it on every pattern that differs, and an existing
signal (or a copy of its driver built from spares) is then the flip's select on every pattern
where the net matters. The net takes an XOR or XNOR with the select from a spare gate. Nets are
chosen by the released layout's own slack and wiring: every net that the change touches must
keep its wires on the lower layers and have slack to spare.
"""
import argparse
import math
import random
import re

from logic import Netlist, read_functions
from netlists import fail, is_storage, read_netlist, read_outputs
from spares import check_free_inputs

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="netlist of the released layout")
parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
parser.add_argument("--points", required=True, help="compare points that differ, one a line")
parser.add_argument("--def", dest="def_file", required=True, help="the released layout's DEF, for spare places")
parser.add_argument("--setup", required=True, help="net table at the slow corner")
parser.add_argument("--hold", required=True, help="net table at the fast corner")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--bias", nargs="*", default=[],
                    help="REGISTER=P: in half the patterns the register holds 1 with probability P")
parser.add_argument("--min-slack", type=float, required=True, help="ps at the slow corner, for a patched net")
parser.add_argument("--tight-slack", type=float, required=True, help="ps: a tapped net below it gets a buffer")
parser.add_argument("--layers", required=True, help="layers that a touched net's wires may use, such as M1,M2,M3,M4")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SPARE_SELECT = {"NAND2": "NAND2", "NOR2": "NOR2", "XOR2": "XOR2", "XNOR2": "XNOR2", "INV": "INV"}

outputs = read_outputs(args.lef)
functions = read_functions(args.liberty)
released = Netlist(*read_netlist(args.released), outputs, functions)
new = Netlist(*read_netlist(args.new), outputs, functions)


def read_table(path):
    table = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        for line in text:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["slack"] = float(row["slack"]) if row["slack"] else math.inf
            row["layers"] = set(row["layers"].split(",")) - {""}
            table[row["net"]] = row
    return table


setup = read_table(args.setup)
hold = read_table(args.hold)
allowed_layers = set(args.layers.split(","))


def rules(net, floor):
    """Why a net may not be touched, or None. A patched net takes a gate in series and needs the
    full margin; a tapped net only takes a load, and a spare buffer where its slack is tight."""
    if net not in setup:
        return "not in the net table"
    if not setup[net]["layers"] <= allowed_layers:
        return "wires on " + ",".join(sorted(setup[net]["layers"] - allowed_layers))
    if setup[net]["slack"] < floor:
        return f"setup slack {setup[net]['slack']:.1f} ps"
    return None


# Register states shared by both netlists; the bias weights some registers in the upper half of
# the patterns, so that the points are exercised often
random_source = random.Random(1)
states = {}
for item in args.bias:
    name, _, probability = item.rpartition("=")
    word = random_source.getrandbits(PATTERNS // 2)
    for bit in range(PATTERNS // 2, PATTERNS):
        if random_source.random() < float(probability):
            word |= 1 << bit
    states[name] = word


def sources(netlist):
    values = {}
    for name, (master, connections) in netlist.instances.items():
        if not (is_storage(master) or master.startswith("TIE")):
            continue
        for pin, net in connections.items():
            if pin not in netlist.outputs[master]:
                continue
            if master.startswith("TIE"):
                values[net] = MASK if pin == "H" else 0
                continue
            key = name if pin in ("Q", "QN") else f"{name}/{pin}"
            if key not in states:
                states[key] = random_source.getrandbits(PATTERNS)
            values[net] = MASK ^ states[key] if pin == "QN" else states[key]
    for port, direction in netlist.ports.items():
        if direction == "input":
            if port not in states:
                states[port] = random_source.getrandbits(PATTERNS)
            values[port] = states[port]
    values["scan_en"] = 0
    return values


released_sources = sources(released)
released_values = released.evaluate(released_sources, MASK)
new_values = new.evaluate(sources(new), MASK)


def count(word):
    return bin(word).count("1")


# Spare cells and their groups, from the DEF
spares = {}
with open(args.def_file) as text:
    for line in text:
        match = re.match(r"\s*-\s+(spare_(\d+)_(\w+))\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name, group, _, master, x, y = match.groups()
            spares[name] = {"group": int(group), "master": master, "x": int(x) / 1000, "y": int(y) / 1000}
if not spares:
    fail("no spare cells in the DEF")
used = set()


def spare_kind(master):
    return re.sub(r"x\d.*$", "", master)


def nearest_spare(kind, x, y):
    best = None
    for name, spare in spares.items():
        if name in used or spare_kind(spare["master"]) != kind:
            continue
        distance = abs(spare["x"] - x) + abs(spare["y"] - y)
        if best is None or distance < best[0]:
            best = (distance, name)
    if best is None:
        fail(f"no free spare {kind}")
    used.add(best[1])
    return best[1]


def place(net):
    row = setup[net]
    return float(row["x"]), float(row["y"])


# Each point: the nets of its fan-in that can carry the flip, and the selects that serve
points = []
for line in open(args.points):
    point = line.strip()
    if not point:
        continue
    if not point.endswith(":data"):
        fail(f"compare point {point} is not a register's data; a metal change here handles only those")
    register = point[:-len(":data")]
    data_released = released.instances[register][1]["D"]
    data_new = new.instances[register][1]["D"]
    differ = released_values[data_released] ^ new_values[data_new]
    if count(differ) < 16:
        fail(f"{point}: only {count(differ)} patterns differ; give a bias that exercises it")

    cone_nets = sorted({connections[pin] for instance in released.cone(data_released)
                        for master, connections in [released.instances[instance]]
                        for pin in released.outputs[master] if pin in connections})
    candidates = []
    for net in cone_nets:
        flipped = released.evaluate(released_sources, MASK, {net: MASK ^ released_values[net]})
        sensitive = flipped[data_released] ^ released_values[data_released]
        if differ & ~sensitive & MASK:
            continue
        keep = sensitive & ~differ & MASK
        selects = []
        for select, value in released_values.items():
            for polarity, word in ((1, value), (0, MASK ^ value)):
                if word & differ == differ and word & keep == 0:
                    selects.append((select, polarity))
        if selects:
            candidates.append({"net": net, "selects": selects, "differ": count(differ)})
    if not candidates:
        fail(f"{point}: no net of its fan-in can carry the change")
    points.append({"point": point, "register": register, "candidates": candidates})


def select_source(select):
    """A tap on the select itself, or a spare copy of its driver whose inputs may be tapped."""
    net, polarity = select
    if rules(net, 0) is None:
        return {"net": net, "polarity": polarity, "copy": None, "taps": [net]}
    driver = released.drivers.get(net)
    if not driver:
        return None
    master, connections = released.instances[driver[0]]
    kind = spare_kind(master)
    if kind not in SPARE_SELECT:
        return None
    inputs = {pin: input_net for pin, input_net in connections.items() if pin not in released.outputs[master]}
    if any(rules(input_net, 0) for input_net in inputs.values()):
        return None
    return {"net": net, "polarity": polarity, "copy": (kind, inputs), "taps": sorted(set(inputs.values()))}


# Choose each point's net: within the rules, with the most slack at the slow corner
report = []
chosen = []
for entry in points:
    report.append(f"{entry['point']}: {len(entry['candidates'])} nets can carry the change")
    usable = []
    for candidate in entry["candidates"]:
        why = rules(candidate["net"], args.min_slack)
        sources_found = [source for source in map(select_source, candidate["selects"]) if source]
        if why is None and not sources_found:
            why = "no select within the rules"
        row = setup.get(candidate["net"], {})
        report.append(f"  {candidate['net']:<24} slack {row.get('slack', math.nan):7.1f} ps  "
                      f"layers {','.join(sorted(row.get('layers', []))) or '-':<18} "
                      f"{'usable' if why is None else why}")
        if why is None:
            usable.append((setup[candidate["net"]]["slack"], candidate["net"], sources_found))
    if not usable:
        fail(f"{entry['point']}: no net within the rules; see the report")
    usable.sort(key=lambda item: (-item[0], item[1]))
    chosen.append((entry, usable[0]))

# One select serves every point where it can
shared = None
for entry, (_, _, sources_found) in chosen:
    names = {(source["net"], source["polarity"]) for source in sources_found}
    shared = names if shared is None else shared & names
select_key = sorted(shared)[0] if shared else None

commands = []
touched = {}


def touch(net, reason):
    touched.setdefault(net, reason)


def tap_of(net):
    """The net that a new load takes: a tight net gets a spare buffer first."""
    if setup[net]["slack"] >= args.tight_slack:
        touch(net, "tapped")
        return net
    buffer = nearest_spare("BUF", *place(net))
    buffered = f"metal_{net}_buffered"
    commands.append(f"net_add {{{buffered}}}")
    commands.append(f"pin_move {{{buffer}}} A {{{net}}}")
    commands.append(f"pin_move {{{buffer}}} Y {{{buffered}}}")
    touch(net, "tapped through a spare buffer")
    return buffered


select_nets = {}
for entry, (_, net, sources_found) in chosen:
    source = next(source for source in sources_found
                  if select_key is None or (source["net"], source["polarity"]) == select_key)
    key = (source["net"], source["polarity"])
    if key not in select_nets:
        if source["copy"] is None:
            select_nets[key] = tap_of(source["net"])
        else:
            kind, inputs = source["copy"]
            x = sum(place(tap)[0] for tap in inputs.values()) / len(inputs)
            y = sum(place(tap)[1] for tap in inputs.values()) / len(inputs)
            copy = nearest_spare(kind, x, y)
            copy_net = f"metal_{source['net']}_copy"
            commands.append(f"net_add {{{copy_net}}}")
            for pin, input_net in sorted(inputs.items()):
                commands.append(f"pin_move {{{copy}}} {pin} {{{tap_of(input_net)}}}")
            commands.append(f"pin_move {{{copy}}} Y {{{copy_net}}}")
            select_nets[key] = copy_net
    select_net = select_nets[key]
    touch(select_net, "new")

    # The flip: XOR with a select that is 1 where the data must change, XNOR with its inverse
    kind = "XOR2" if source["polarity"] == 1 else "XNOR2"
    gate = nearest_spare(kind, *place(net))
    flipped = f"metal_{net}_flipped"
    commands.append(f"net_add {{{flipped}}}")
    for load, pin in released.loads.get(net, []):
        commands.append(f"pin_move {{{load}}} {pin} {{{flipped}}}")
    commands.append(f"pin_move {{{gate}}} A {{{net}}}")
    commands.append(f"pin_move {{{gate}}} B {{{select_net}}}")
    commands.append(f"pin_move {{{gate}}} Y {{{flipped}}}")
    touch(net, "patched")
    touch(flipped, "new")
    report.append(f"{entry['point']}: {net} takes {kind} {gate} with select "
                  f"{'' if source['polarity'] else '~'}{source['net']}")

# Unused inputs of a used spare stay on the group's tie-low, which must not hold a controlling
# value (eco/spares.py); the script stops on any that would
groups = sorted({spares[name]["group"] for name in used})
for name in sorted(used):
    master, connections = released.instances[name]
    inputs = {pin for pin in connections if pin not in released.outputs[master]}
    check_free_inputs(name, spare_kind(spares[name]["master"]), inputs, commands)
ties = [f"spare_{group}_low" for group in groups]
for tie in ties:
    touch(tie, "spare inputs taken off")

with open(args.out, "w") as patch:
    patch.write("# Generated by eco/metal_patch.py: the metal change's netlist patch, applied by\n")
    patch.write("# flow/metal_netlist.tcl\n")
    patch.write(f"# {len(points)} compare points differ; {len(used)} spare cells used in {len(groups)} groups\n\n")
    patch.write("# Tie nets of the groups used\n")
    for tie in ties:
        patch.write(f"tie_open {{{tie}}}\n")
    patch.write("\n# Connections\n")
    for line in commands:
        patch.write(line + "\n")
    patch.write("\n")
    for tie in ties:
        patch.write(f"tie_close {{{tie}}}\n")
    patch.write("\n# Nets touched, with their reason\n")
    for net, reason in sorted(touched.items()):
        patch.write(f"touched {{{net}}} {{{reason}}}\n")

with open(args.report, "w") as text:
    text.write("\n".join(report) + "\n\nNets touched (release 1.0's slack, ps, and layers)\n")
    for net, reason in sorted(touched.items()):
        if net in setup:
            text.write(f"  {net:<32} {reason:<32} setup {setup[net]['slack']:7.1f}  hold {hold[net]['slack']:7.1f}  "
                       f"{','.join(sorted(setup[net]['layers'])) or '-'}\n")
        else:
            text.write(f"  {net:<32} {reason}\n")
print(f"metal_patch: {len(points)} points, {len(used)} spare cells, {len(touched)} nets touched")
