#!/usr/bin/env python3
"""M5 over the SRAM macros of a routed DEF: tracks, tracks that the supply straps take, and
the signal wires that cross. Figures for doc/plan.rst (the grade's grid); a track counts as
taken when a 0.024 um wire on it would stand closer to a strap than the spacing that the
technology LEF gives for a wide wire (0.072 um)."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                    help="folder of the macros' LEFs")
parser.add_argument("--wire", type=float, default=0.024, help="signal wire width on M5, um")
parser.add_argument("--spacing", type=float, default=0.072, help="spacing to a wide M5 shape, um")
args = parser.parse_args()

unit = None
tracks = None
macros = {}
straps = []     # (x centre, half width, y1, y2) of M5 supply shapes
signals = []    # (x, y1, y2) of M5 signal wires
section = None
net_is_supply = False
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")

with open(args.def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("TRACKS X") and line.split()[-2] == "M5":
            fields = line.split()
            tracks = (int(fields[2]), int(fields[4]), int(fields[6]))
        elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (fakeram\S+) .*\( (\d+) (\d+) \) (\S+)", line)
            if found:
                macros[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
        elif section in ("SPECIALNETS", "NETS"):
            if re.match(r"\s*- ", line):
                continue
            wire = re.search(r"(?:ROUTED|NEW) M5 (\d+ )?.*?(\( .*)$", line)
            if not wire or "+ SHAPE" in line and section == "SPECIALNETS" and " M5 0 " in line:
                continue
            points = point.findall(wire.group(2))
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if x1 != x2:
                continue            # M5 runs upright; a jog is not a track's use
            if section == "SPECIALNETS":
                straps.append((x1, int(wire.group(1)) / 2, min(y1, y2), max(y1, y2)))
            else:
                signals.append((x1, min(y1, y2), max(y1, y2)))

if unit is None or tracks is None or not macros:
    sys.exit("m5_over_macros: the DEF lacks units, M5 tracks or macros")

# Each macro's outline from its LEF in the platform
outline = {}
for master in {m[0] for m in macros.values()}:
    with open(os.path.join(args.lef_dir, master + ".lef")) as text:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text.read())
    if not size:
        sys.exit(f"m5_over_macros: no SIZE in the LEF of {master}")
    outline[master] = (float(size.group(1)), float(size.group(2)))

start, count, step = tracks
blocked_by = (args.wire / 2 + args.spacing) * unit
total = taken = used = 0
length = 0
for name, (master, x, y, orient) in sorted(macros.items()):
    width, height = outline[master]
    w, h = width * unit, height * unit
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0, x1, y1 = x, y, x + w, y + h
    over = [start + k * step for k in range(count) if x0 <= start + k * step <= x1]
    free = []
    for t in over:
        if any(abs(t - sx) < half + blocked_by and sy1 < y1 and sy2 > y0 for sx, half, sy1, sy2 in straps):
            continue
        free.append(t)
    crossing = {sx for sx, sy1, sy2 in signals if x0 <= sx <= x1 and sy1 < y1 and sy2 > y0}
    length += sum(min(sy2, y1) - max(sy1, y0) for sx, sy1, sy2 in signals
                  if x0 <= sx <= x1 and sy1 < y1 and sy2 > y0)
    total += len(over)
    taken += len(over) - len(free)
    used += len(crossing)
    print(f"{name:40s} {master:16s} tracks {len(over):4d} taken by straps {len(over) - len(free):4d} "
          f"with signal wires {len(crossing):4d}")
print(f"all {len(macros)} macros: M5 tracks {total}, taken by straps {taken} ({100 * taken / total:.1f}%), "
      f"free {total - taken}, with signal wires {used} ({100 * used / (total - taken):.1f}% of the free), "
      f"signal wire over the macros {length / unit:.0f} um")
