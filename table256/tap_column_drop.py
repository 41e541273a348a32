#!/usr/bin/env python3
"""Static drop at the tap-table column, from the voltage tables of a sign-off ir run: the worst at
the tap-table macros' supply terminals, the worst of every terminal in the column, and the
column's drop map in bands of 10 um, each as a share of the supply."""
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
parser.add_argument("--volts", type=float, default=0.7, help="the supply of the run's corner")
parser.add_argument("--macros", default=r"^u_tap_table\.u_ram_table(_[01])?\.u_macro$",
                    help="pattern of the tap-table macro instances")
parser.add_argument("--column", required=True, help="x1,y1,x2,y2 of the column in um")
parser.add_argument("--band", type=float, default=10.0, help="height of a band of the map, um")
args = parser.parse_args()

x1, y1, x2, y2 = map(float, args.column.split(","))
macros = re.compile(args.macros)

for net in ("VDD", "VSS"):
    path = os.path.join(args.ir_folder, f"{net}.voltage.csv")
    at_macros = (0.0, "")
    in_column = (0.0, "")
    bands = {}
    with open(path) as text:
        for row in csv.DictReader(text):
            x, y = float(row["X location"]), float(row["Y location"])
            volts = float(row["Voltage"])
            drop = args.volts - volts if net == "VDD" else volts
            if macros.search(row["Instance"]) and drop > at_macros[0]:
                at_macros = (drop, row["Instance"])
            if x1 <= x <= x2 and y1 <= y <= y2:
                if drop > in_column[0]:
                    in_column = (drop, f"{row['Instance']} ({x:.1f}, {y:.1f})")
                band = int((y - y1) // args.band)
                bands[band] = max(bands.get(band, 0.0), drop)
    if not at_macros[1] or not in_column[1]:
        sys.exit(f"tap_column_drop: {path} has no tap-table macro terminal or nothing in the column")
    share = lambda drop: f"{100 * drop / args.volts:.2f}%"
    print(f"{net} tap-table macros {share(at_macros[0])} ({1000 * at_macros[0]:.1f} mV) at {at_macros[1]}")
    print(f"{net} column           {share(in_column[0])} ({1000 * in_column[0]:.1f} mV) at {in_column[1]}")
    print(f"{net} map, worst in each {args.band:g} um band from y = {y1:g} um: "
          + " ".join(share(bands[band]) if band in bands else "-" for band in range(max(bands) + 1)))
