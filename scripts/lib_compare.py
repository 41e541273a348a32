#!/usr/bin/env python3
"""Compare two timing models of the block arc by arc: the largest change of each kind of table."""

import argparse
import re
import sys


def read_tables(path):
    """Tables keyed by pin, related pin, timing type and table name: their breakpoints and values."""
    with open(path) as lib:
        text = lib.read().replace("\\\n", " ")
    numbers = lambda field: [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", field)]

    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{([^}]*)\}", text):
        templates[name] = [numbers(index) for index in re.findall(r"index_\d\s*\(([^)]*)\)", body)]

    tables = {}
    stack = []
    attributes = {}
    for line in text.splitlines():
        line = line.strip()
        head = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if head:
            stack.append((head.group(1), head.group(2).strip('" ')))
            if head.group(1) == "timing":
                attributes = {}
            continue
        attribute = re.match(r"(related_pin|timing_type)\s*:\s*\"?([^\";]+)\"?\s*;", line)
        if attribute:
            attributes[attribute.group(1)] = attribute.group(2)
        elif line.startswith("values") and len(stack) > 1 and stack[-2][0] == "timing":
            table, template = stack[-1]
            pin = next((name for kind, name in reversed(stack) if kind == "pin"), "")
            key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", ""), table)
            tables[key] = (templates.get(template), numbers(line[6:]))
        elif line.startswith("}") and stack:
            stack.pop()
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    before = read_tables(args.before)
    after = read_tables(args.after)
    print(f"tables: {len(before)} before, {len(after)} after, {len(set(before) & set(after))} in both")
    for key in sorted(set(before) ^ set(after))[:args.worst]:
        print(f"  in one model only: {' '.join(key)}")

    # Where the breakpoints moved, only the first entry, at the smallest slew and load, is compared
    rows = []
    regridded = 0
    for key in set(before) & set(after):
        (old_grid, old), (new_grid, new) = before[key], after[key]
        same_grid = old_grid == new_grid and len(old) == len(new)
        pairs = zip(old, new) if same_grid else [(old[0], new[0])]
        regridded += not same_grid
        change = max((abs(b - a) for a, b in pairs), default=0.0)
        rows.append((change, key))
    print(f"tables with other breakpoints: {regridded}")

    kinds = {}
    for change, key in rows:
        kinds[key[3]] = max(kinds.get(key[3], 0.0), change)
    for kind, change in sorted(kinds.items()):
        print(f"{kind:24} largest change {change:.2f}")
    print("largest changes:")
    for change, key in sorted(rows, reverse=True)[:args.worst]:
        print(f"  {change:8.2f}  {' '.join(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
