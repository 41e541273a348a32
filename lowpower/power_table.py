#!/usr/bin/env python3
"""Release 2.0 and release 2.1 side by side, from the power figures of lowpower/stage_power.tcl."""

import argparse
import re


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            figures[fields[0]] = dict(zip(("internal", "switching", "leakage", "total"), map(float, fields[1:])))
        elif len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    return figures


def read_run(path):
    run = {}
    for line in open(path):
        match = re.match(r"FIGURE (\w+) (\d+)", line)
        if match:
            run[match.group(1)] = int(match.group(2))
        match = re.match(r"test workload: (\d+) edges", line)
        if match:
            run["edges"] = int(match.group(1))
        match = re.search(r"\$finish at (\d+)", line)
        if match:
            run["finish_ps"] = int(match.group(1))
        if line.startswith("BENCH PASS"):
            run["passed"] = True
    return run


parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--activity", nargs=2, required=True, help="workload logs of release 2.0 and 2.1")
parser.add_argument("power", nargs=2, help="figures of release 2.0 and 2.1")
arguments = parser.parse_args()

releases = ("2.0", "2.1")
figures = [read_figures(path) for path in arguments.power]
runs = [read_run(path) for path in arguments.activity]
for release, run in zip(releases, runs):
    if not run.get("passed"):
        raise SystemExit(f"power_table: the workload on release {release}'s netlist did not pass")

rows = []
for name, group in (("registers (sequential)", "sequential"), ("logic (combinational)", "combinational"),
                    ("clock tree (clock)", "clock"), ("macro group (SRAM views)", "macro"), ("pads", "pad")):
    rows.append((name, [f[group]["total"] for f in figures]))
cells = [f["total"]["total"] - f["sram_views"] for f in figures]
srams = [f["sram_views"] + f["sram_added"] for f in figures]
rows.append(("cells (total less SRAM views)", cells))
rows.append(("SRAMs: views", [f["sram_views"] for f in figures]))
rows.append(("SRAMs: specification's figures", [f["sram_added"] for f in figures]))
rows.append(("SRAMs as sign-off counts them", srams))
rows.append(("timer's total", [f["total"]["total"] for f in figures]))
rows.append(("total as sign-off counts it", [f["total"]["total"] + f["sram_added"] for f in figures]))

print(f"Power at TT on the workload, layout stage {arguments.stage} of each release (estimate)")
print()
print(f"{'group':34} {'2.0 (mW)':>10} {'2.1 (mW)':>10} {'change (mW)':>12} {'change':>8}")
for name, (old, new) in rows:
    share = f"{100 * (new - old) / old:+.1f}%" if old else "-"
    print(f"{name:34} {old:10.3f} {new:10.3f} {new - old:+12.3f} {share:>8}")

print()
print(f"{'split of the timer total':34} {'2.0 (mW)':>10} {'2.1 (mW)':>10}")
for part in ("internal", "switching", "leakage"):
    print(f"{part:34} {figures[0]['total'][part]:10.3f} {figures[1]['total'][part]:10.3f}")

print()
print(f"Workload on each stage netlist, the bench asked for a {arguments.period} ns clock:")
for release, run, f in zip(releases, runs, figures):
    period = run.get("finish_ps", 0) / max(run.get("edges", 0), 1)
    print(f"  release {release}: {run.get('edges', 0)} edges in {period:.1f} ps each, pass_cycles "
          f"{run.get('pass_cycles', 0)}, lookup_cycles {run.get('lookup_cycles', 0)}, {int(f['srams'])} SRAMs")
