#!/usr/bin/env python3
"""Figures of a routed layout and its views for the integration notes."""
import argparse
import os
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/eco/final.def")
parser.add_argument("--lef", default="build/eco/views/atic.lef")
parser.add_argument("--libs", nargs="+",
                    default=[f"build/eco/views/atic_{corner}.lib" for corner in ("slow", "typical", "fast")])
parser.add_argument("--tech-lef",
                    default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
parser.add_argument("--frozen-lef", help="block LEF of the frozen layout, to compare pins")
args = parser.parse_args()


def union_area(rects):
    """Area covered by a set of rectangles (x1, y1, x2, y2)."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap(low, high, intervals):
    return sum(max(0.0, min(high, b) - max(low, a)) for a, b in intervals)


# Block LEF: size, pins and obstructions
lef_text = open(args.lef).read()


def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        use = re.search(r"USE (\w+)", body).group(1)
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        pins[name] = (use, direction, shapes)
    return pins


size = re.search(r"SIZE (\S+) BY (\S+) ;", lef_text)
width, height = float(size.group(1)), float(size.group(2))
pins = lef_pins(lef_text)
obstructions = defaultdict(list)
layer = None
for line in lef_text[lef_text.index("\n  OBS"):].splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        obstructions[layer].append(tuple(map(float, words[1:5])))

# DEF: die, rows, M7 blockages and every M7 shape
with open(args.def_file) as source:
    def_text = source.read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [float(n) / unit for n in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
site_width, row_height = 0.054, 0.27
rows = []
for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", def_text, re.M):
    rows.append((int(x) / unit, int(y) / unit, int(x) / unit + int(count) * site_width, int(y) / unit + row_height))
stripes = sorted((float(a) / unit, float(b) / unit) for a, b in
                 re.findall(r"- LAYER M7 RECT \( (\d+) \d+ \) \( (\d+) \d+ \)", def_text))

# M7 extent of each via, from the tech LEF and from the vias that the DEF defines
via_m7 = {}
tech_text = open(args.tech_lef).read()
for name, body in re.findall(r"\nVIA (\S+).*?\n(.*?)\nEND \1", tech_text, re.S):
    found = re.search(r"LAYER M7 ;\s*RECT (\S+) \S+ (\S+) ", body)
    if found:
        via_m7[name] = (float(found.group(1)), float(found.group(2)))
for line in re.findall(r"^\s+- (\S+ \+ VIARULE .*)$", def_text, re.M):
    name = line.split()[0]
    layers = re.search(r"LAYERS (\S+) \S+ (\S+)", line).groups()
    if "M7" not in layers:
        continue
    cut = int(re.search(r"CUTSIZE (\d+)", line).group(1))
    spacing = int(re.search(r"CUTSPACING (\d+)", line).group(1))
    enclosure = [int(n) for n in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line).groups()]
    columns = int(re.search(r"ROWCOL \d+ (\d+)", line).group(1))
    side = enclosure[0] if layers[0] == "M7" else enclosure[2]
    half = (columns * cut + (columns - 1) * spacing + 2 * side) / 2 / unit
    via_m7[name] = (-half, half)

# x extents of M7 metal in the routing, wires widened by half their width at each end
m7_metal = []
m7_width = 0.032
special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
signal = def_text[def_text.index("\nNETS"):def_text.index("\nEND NETS")]
statement = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: (\d+))?(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)(\S+)?")
for text, kind in ((special, "special"), (signal, "signal")):
    for routed_layer, wire_width, points, via in statement.findall(text):
        coordinates = []
        x = None
        for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = x if px == "*" else int(px) / unit
            coordinates.append(x)
        half = (int(wire_width) / unit if wire_width else m7_width) / 2
        if routed_layer == "M7" and len(coordinates) > 1:
            m7_metal.append((kind, min(coordinates) - half, max(coordinates) + half))
        if via in via_m7:
            low, high = via_m7[via]
            m7_metal.append((kind, coordinates[-1] + low, coordinates[-1] + high))

# Outline
print(f"outline: LEF SIZE {width:g} x {height:g} um, DEF die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")
print("rows: x {:.3f} to {:.3f}, y {:.3f} to {:.3f} um, {} rows".format(
    min(r[0] for r in rows), max(r[2] for r in rows), min(r[1] for r in rows), max(r[3] for r in rows), len(rows)))

# Pins by group, edge and layer
groups = [
    ("fe_sample0", r"fe_sample0\["), ("fe_sample1", r"fe_sample1\["),
    ("fe_track, fe_sync, fe_valid", r"fe_(track|sync|valid)"), ("det_decision, det_valid", r"det_"),
    ("lookup_index, lookup_valid", r"lookup_(index|valid)"),
    ("lookup_word[127:0]", r"lookup_word\[(\d|\d\d|1[01]\d|12[0-7])\]$"), ("lookup_word[255:128]", r"lookup_word\["),
    ("lookup_word_valid", r"lookup_word_valid"), ("clk", r"clk$"), ("rst_n", r"rst_n"), ("axi_clk_en", r"axi_clk_en"),
    ("s_axi_aresetn", r"s_axi_aresetn"), ("AXI write (aw, w, b)", r"s_axi_(aw|w|b)"),
    ("AXI read (ar, r)", r"s_axi_(ar|r)"), ("irq", r"irq"), ("scan_en", r"scan_en"), ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
]
table = defaultdict(list)
for name, (use, _, shapes) in pins.items():
    if use != "SIGNAL":
        continue
    if len(shapes) != 1:
        raise SystemExit(f"integration_figures: pin {name} has {len(shapes)} shapes")
    pin_layer, x1, y1, x2, y2 = shapes[0]
    edge = ("north" if y2 >= height - 1e-3 else "south" if y1 <= 1e-3 else "west" if x1 <= 1e-3 else "east")
    along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    group = next(label for label, pattern in groups if re.match(pattern, name))
    table[(group, edge, pin_layer)].append((along, name))
print("\npins: group, edge, layer, count, span along the edge (um, from the west or south corner)")
order = [label for label, _ in groups]
for (group, edge, pin_layer), places in sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][2])):
    spots = sorted(places)
    print(f"  {group:28s} {edge:6s} {pin_layer:3s} {len(places):4d}  {spots[0][0]:8.3f} to {spots[-1][0]:8.3f}")
    if len(places) <= 8:
        print("      " + ", ".join(f"{name} {along:.3f}" for along, name in spots))
print(f"  {sum(len(p) for p in table.values())} signal pins")

if args.frozen_lef:
    frozen = lef_pins(open(args.frozen_lef).read())
    changed = [name for name in set(pins) | set(frozen) if pins.get(name) != frozen.get(name)]
    print(f"pins against {args.frozen_lef}: {len(changed)} of {len(pins)} differ {sorted(changed)[:5]}")

# Obstructions
print("\nLEF obstructions: layer, shapes, share of the outline covered")
for obstruction_layer in sorted(obstructions, key=lambda name: (not re.match(r"M\d", name), name)):
    rects = obstructions[obstruction_layer]
    if re.match(r"M\d$", obstruction_layer):
        share = union_area(rects) / (width * height)
        print(f"  {obstruction_layer:6s} {len(rects):6d}  {100 * share:5.1f}%")
    else:
        print(f"  {obstruction_layer:6s} {len(rects):6d}  (implant)")

# Reserved M7 stripes
widths = {round(b - a, 3) for a, b in stripes}
pitches = {round(b[0] - a[0], 3) for a, b in zip(stripes, stripes[1:])}
print(f"\nM7 stripes in the DEF: {len(stripes)}, widths {widths} um, pitch {pitches} um, "
      f"x = {stripes[0][0]:g} + {stripes[1][0] - stripes[0][0]:g} k, first {[a for a, _ in stripes[:4]]}, "
      f"last {stripes[-1]}")
lef_m7 = obstructions["M7"]
on_stripes = sum(overlap(x1, x2, stripes) * (y2 - y1) for x1, y1, x2, y2 in lef_m7)
free = width * height - sum(b - a for a, b in stripes) * height
print(f"LEF M7 obstructions: {len(lef_m7)} shapes, {on_stripes:.3f} um2 on the stripes, "
      f"{100 * union_area(lef_m7) / free:.1f}% of the M7 between them")
for kind in ("signal", "special"):
    shapes = [(x1, x2) for shape_kind, x1, x2 in m7_metal if shape_kind == kind]
    hits = sum(1 for x1, x2 in shapes if overlap(x1, x2, stripes) > 1e-6)
    gap = min(min(abs(x1 - b), abs(a - x2)) for x1, x2 in shapes for a, b in stripes
              if overlap(x1, x2, [(a, b)]) <= 1e-6)
    print(f"DEF M7 {kind} wires and vias: {len(shapes)}, {hits} reach into a stripe, the nearest {gap:.3f} um from one")

# Supply pins
print("\nsupply pins: net, layer, straps, width, pitch, first and last centre (um)")
for net in ("VDD", "VSS"):
    for strap_layer, vertical in (("M9", True), ("M8", False)):
        spans = {}
        for shape_layer, x1, y1, x2, y2 in pins[net][2]:
            if shape_layer != strap_layer:
                continue
            low, high, length = (x1, x2, y2 - y1) if vertical else (y1, y2, x2 - x1)
            if length < 0.5 * (height if vertical else width):
                continue
            spans[(round(low, 3), round(high, 3))] = 1
        centres = sorted((a + b) / 2 for a, b in spans)
        strap_widths = {round(b - a, 3) for a, b in spans}
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        print(f"  {net} {strap_layer} {len(centres):3d} straps, width {strap_widths}, pitch {steps}, "
              f"{centres[0]:.3f} to {centres[-1]:.3f}")


# Liberty: clock-to-output, setup and hold arcs at a few ports, and the clock pin's tree paths
def pin_block(text, name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    raise SystemExit(f"integration_figures: pin {name} is not closed")


for lib in args.libs:
    lib_text = open(lib).read()
    print(f"\n{lib}: first entry of each table (least input slew, least load)")
    for name in ("lookup_word[0]", "lookup_index[0]", "axi_clk_en", "s_axi_awvalid", "s_axi_rdata[0]", "rst_n", "clk"):
        for group in pin_block(lib_text, name).split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+)", group).group(1)
            related = re.search(r'related_pin : "(\w+)"', group)
            # write_timing_model puts the early times in the groups with an sdf_cond
            side = "early" if "sdf_cond" in group else "late" if kind == "rising_edge" else ""
            tables = re.findall(r"(\w+)\(\w+\) \{\s*values\(\"([-\d.]+)", group)
            values = ", ".join(f"{table} {float(value):g}" for table, value in tables if "transition" not in table)
            print(f"  {name:16s} {related.group(1) if related else '':4s} {kind:20s} {side:5s} {values}")
