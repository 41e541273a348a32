#!/usr/bin/env python3
# The block LEF must leave the reserved M7 stripes open to the SoC's buses
import argparse
import math
import re
import sys
from fractions import Fraction

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--layer", default="M7")
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--share", type=Fraction, required=True, help="reserved share of the tracks, such as 1/3")
parser.add_argument("--width", type=float, required=True, help="core width, um")
args = parser.parse_args()

stripe = args.pitch * float(args.share)
text = open(args.lef).read()
start = text.find("\n  OBS")
if start < 0:
    sys.exit(f"FAIL {args.lef}: no OBS section")

# Shapes of the layer, in the OBS section and in every pin
shapes = []
layer = None
unparsed = 0
for line in text.splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        numbers = [word for word in words[1:] if word != ";" and word != "MASK"]
        try:
            x0, y0, x1, y1 = map(float, numbers[-4:])
        except ValueError:
            unparsed += 1
            continue
        if layer == args.layer:
            shapes.append((min(x0, x1), max(x0, x1)))
    elif words[0] == "POLYGON" and layer == args.layer:
        unparsed += 1
if unparsed:
    sys.exit(f"FAIL {args.lef}: {unparsed} shapes not read")

# Stripes stand in the last third of each pitch from the core's west edge
conflicts = 0
for low, high in shapes:
    first = math.floor(low / args.pitch) - 1
    for index in range(first, first + 3):
        stripe_low = (index + 1) * args.pitch - stripe
        stripe_high = (index + 1) * args.pitch
        if stripe_high > args.width:
            continue
        if min(high, stripe_high) - max(low, stripe_low) > 1e-6:
            conflicts += 1
            if conflicts <= 5:
                print(f"{args.layer} shape {low:.3f}-{high:.3f} lies on the stripe {stripe_low:.3f}-{stripe_high:.3f}")

print(f"reserved {args.layer}: {len(shapes)} shapes in the LEF, {conflicts} on the stripes")
sys.exit(1 if conflicts or not shapes else 0)
