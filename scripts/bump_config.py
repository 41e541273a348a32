#!/usr/bin/env python3
"""Sign-off configuration of a layout with the SoC's bump array at another origin."""
import argparse
import ast
import math
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration that includes the feed file")
parser.add_argument("--feed", default="signoff/feed.toml", help="the feed file that the configuration includes")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, default=100.0)
parser.add_argument("--pad", type=float, default=40.0)
parser.add_argument("--origin", required=True, help="x,y of one VDD bump in block coordinates, um")
parser.add_argument("--out", required=True, help="folder for feed.toml and config.toml")
args = parser.parse_args()

# Feed points of the shifted array
os.makedirs(args.out, exist_ok=True)
feed_path = os.path.join(args.out, "feed.toml")
feed = subprocess.run(
    [sys.executable, os.path.join(os.path.dirname(__file__), "bump_sources.py"), "--def", args.def_file,
     "--pitch", str(args.pitch), "--pad", str(args.pad), f"--origin={args.origin}"],
    check=True, capture_output=True, text=True).stdout
with open(feed_path, "w") as text:
    text.write(feed)

# The configuration again, with this feed in place of the committed one
with open(args.config) as text:
    config = text.read()
if config.count(f'"{args.feed}"') != 1:
    raise SystemExit(f"bump_config: {args.config} does not include {args.feed} exactly once")
with open(os.path.join(args.out, "config.toml"), "w") as text:
    text.write(f"# {args.config} with the bump array at origin {args.origin}, written by scripts/bump_config.py\n")
    text.write(config.replace(f'"{args.feed}"', f'"{feed_path}"'))

# Die, for the distances below
with open(args.def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(n) / unit for n in re.findall(r"-?\d+", line)]
            width, height = numbers[2], numbers[3]
            break

# Feed points and bump centres of each rail, as the feed lists them
points = {"VDD": [], "VSS": []}
centres = {}
net = None
for line in feed.splitlines():
    listed = re.match(r"# (VDD|VSS): \d+ bumps (\[.*\])$", line)
    if listed:
        centres[listed.group(1)] = ast.literal_eval(listed.group(2))
    started = re.match(r"sources\.(\w+) = \[", line)
    if started:
        net = started.group(1)
    for x, y in re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', line):
        points[net].append((float(x), float(y)))

# Bumps that feed each rail, and the farthest that a point of the die lies from a feed point
for net in ("VDD", "VSS"):
    feeding = [centre for centre in centres[net]
               if any(abs(x - centre[0]) <= args.pad / 2 and abs(y - centre[1]) <= args.pad / 2 for x, y in points[net])]
    farthest = 0.0
    for step_x in range(61):
        for step_y in range(111):
            x, y = width * step_x / 60, height * step_y / 110
            farthest = max(farthest, min(math.hypot(x - px, y - py) for px, py in points[net]))
    print(f"{net}: {len(feeding)} bumps feed {len(points[net])} points {feeding}; "
          f"the farthest point of the die is {farthest:.1f} um from them")
