#!/usr/bin/env python3
"""Compare two SPEF files net by net: total capacitance and total resistance of each net."""

import argparse
import sys


def read_spef(path):
    """Per net: total C in pF (the D_NET total), sum of its resistors in ohm, nodes and resistors."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and " " in line:
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                net = [float(total), 0.0, 0, 0]
                nets[names.get(index, index)] = net
                section = "net"
            elif section in ("net", "cap", "res"):
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    section = None
                elif section == "cap" and line[:1].isdigit():
                    net[2] += 1
                elif section == "res" and line[:1].isdigit():
                    net[1] += float(line.split()[3])
                    net[3] += 1
    return nets


def read_wires(path, wanted):
    """Wire shapes of the wanted nets in a DEF, as (metal index, x0, y0, x1, y1) in um. Paths
    count as their centre lines, and a via as a point on both of its metals."""
    wires = {}
    with open(path) as layout:
        inside = False
        name = None
        text = []
        for line in layout:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            line = line.strip()
            if line.startswith("- "):
                name = line.split()[1]
                text = []
            if name in wanted:
                text.append(line)
            if line.endswith(";") and name is not None:
                if name in wanted:
                    wires[name] = wire_shapes(" ".join(text))
                name = None
    return wires


def wire_shapes(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = int(tokens[index + 1].lstrip("M"))
            point = None
            index += 2
        elif token == "+":
            if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
        elif layer is None:
            index += 1
        elif token == "(":
            x = point[0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / 1000
            y = point[1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / 1000
            if point is not None:
                shapes.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
            point = (x, y)
            index = tokens.index(")", index) + 1
        elif token == "RECT":
            left, bottom, right, top = (int(value) / 1000 for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 7
        elif token.upper().startswith("VIA"):
            shapes.append((layer, point[0], point[1], point[0], point[1]))
            shapes.append((layer + 1, point[0], point[1], point[0], point[1]))
            index += 1
        else:
            index += 1
    return shapes


def distance(shape, other):
    dx = max(0.0, shape[1] - other[3], other[1] - shape[3])
    dy = max(0.0, shape[2] - other[4], other[2] - shape[4])
    return (dx * dx + dy * dy) ** 0.5


def nearest(shapes, others):
    """Shortest distance between shapes on the same or neighbouring metals."""
    return min((distance(shape, other) for shape in shapes for other in others
                if abs(shape[0] - other[0]) <= 1), default=float("inf"))


def deviation(old, new):
    if old == new:
        return 0.0
    return abs(new - old) / max(abs(old), abs(new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="SPEF of the older layout")
    parser.add_argument("after", help="SPEF of the newer layout")
    parser.add_argument("--touched", help="nets that the change touched, one a line (first column)")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="DEF of either layout, for the wires of the touched nets")
    parser.add_argument("--reach", type=float, default=0.25,
                        help="um: a net within this of a touched wire may change its C")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest relative change")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    touched = set()
    if args.touched:
        with open(args.touched) as listing:
            touched = {line.split()[0] for line in listing if line.strip()}

    before = read_spef(args.before)
    after = read_spef(args.after)
    for label, nets, path in (("before", before, args.before), ("after", after, args.after)):
        print(f"{label}: {path}: {len(nets)} nets, {sum(n[2] for n in nets.values())} nodes, "
              f"{sum(n[3] for n in nets.values())} resistors, C {sum(n[0] for n in nets.values()):.4f} pF, "
              f"R {sum(n[1] for n in nets.values()) / 1e6:.4f} Mohm")

    missing = sorted(set(before) - set(after) - touched)
    added = sorted(set(after) - set(before) - touched)
    common = sorted((set(before) & set(after)) - touched)
    print(f"nets compared: {len(common)}; touched and left out: {len(touched & (set(before) | set(after)))}; "
          f"only before: {len(missing)}; only after: {len(added)}")
    for name in missing[:args.worst]:
        print(f"  only before: {name}")
    for name in added[:args.worst]:
        print(f"  only after: {name}")

    rows = []
    for name in common:
        cap = deviation(before[name][0], after[name][0])
        res = deviation(before[name][1], after[name][1])
        rows.append((max(cap, res), cap, res, name))
    print(f"nets with another node count: {sum(before[n][2] != after[n][2] for n in common)}")
    for kind, index in (("C", 1), ("R", 2)):
        changed = sum(1 for row in rows if row[index] > 0)
        over = sum(1 for row in rows if row[index] > args.tolerance)
        worst = max((row[index] for row in rows), default=0.0)
        print(f"total {kind}: {changed} nets changed, {over} beyond {args.tolerance:.1%}, worst {worst:.3%}")
    print("worst nets:")
    print(f"  {'net':36} {'C before':>11} {'C after':>11} {'dC':>8} {'R before':>10} {'R after':>10} {'dR':>8}")
    for _, cap, res, name in sorted(rows, key=lambda row: (-row[0], row[3]))[:args.worst]:
        print(f"  {name:36} {before[name][0]:11.4e} {after[name][0]:11.4e} {cap:8.3%} "
              f"{before[name][1]:10.2f} {after[name][1]:10.2f} {res:8.3%}")

    # A net may take another C only beside a touched wire, since its C holds its coupling to the
    # wires around it; its R never changes
    failing = [row for row in rows if row[2] > args.tolerance]
    beyond = [row for row in rows if row[1] > args.tolerance and row[2] <= args.tolerance]
    if beyond and args.defs:
        touched_shapes = []
        for path in args.defs:
            for shapes in read_wires(path, touched).values():
                touched_shapes.extend(shapes)
        own = read_wires(args.defs[-1], {row[3] for row in beyond})
        gaps = {row[3]: nearest(own.get(row[3], []), touched_shapes) for row in beyond}
        beside = [row for row in beyond if gaps[row[3]] <= args.reach]
        print(f"C beyond {args.tolerance:.1%}: {len(beside)} of {len(beyond)} nets lie within {args.reach} um "
              f"of a touched wire ({len(touched_shapes)} shapes), the farthest at {max(gaps.values()):.3f} um")
        failing += [row for row in beyond if gaps[row[3]] > args.reach]
    else:
        failing += beyond

    if failing or missing or added:
        print(f"spef_compare: FAIL, {len(failing)} nets changed beyond {args.tolerance:.1%}, "
              f"{len(missing) + len(added)} nets in one file only")
        for _, cap, res, name in sorted(failing, reverse=True)[:args.worst]:
            print(f"  {name}: C {cap:.3%}, R {res:.3%}")
        return 1
    print(f"spef_compare: PASS, {len(common)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
