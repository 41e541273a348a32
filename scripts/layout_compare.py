#!/usr/bin/env python3
"""Compare two dumps of scripts/layout_contents.tcl section by section."""

import argparse
import collections
import sys


def read_sections(path):
    sections = collections.defaultdict(collections.Counter)
    with open(path) as dump:
        for line in dump:
            line = line.strip()
            if line:
                sections[line.split()[0]][line] += 1
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", default="", help="sections that may differ, parted by commas")
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()
    allowed = set(filter(None, args.allow.split(",")))

    before = read_sections(args.before)
    after = read_sections(args.after)
    failed = []
    print(f"{'section':10} {'lines':>9} {'only before':>12} {'only after':>11}")
    for section in sorted(set(before) | set(after)):
        only_before = before[section] - after[section]
        only_after = after[section] - before[section]
        print(f"{section:10} {sum(before[section].values()):9} {sum(only_before.values()):12} {sum(only_after.values()):11}")
        for line in sorted(only_before)[:args.examples]:
            print(f"  before: {line}")
        for line in sorted(only_after)[:args.examples]:
            print(f"  after:  {line}")
        if (only_before or only_after) and section not in allowed:
            failed.append(section)

    if failed:
        print(f"layout_compare: FAIL, {', '.join(failed)} differ")
        return 1
    print("layout_compare: PASS" + (f", only {args.allow} may differ" if allowed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
