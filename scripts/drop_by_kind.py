#!/usr/bin/env python3
"""Worst static drop at the SRAM macros' supply terminals and at the standard cells', from
the voltage tables of a sign-off ir run (its ir/NET.voltage.csv), as a share of the supply."""
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
parser.add_argument("--volts", type=float, default=0.7, help="the supply of the run's corner")
parser.add_argument("--macros", default="u_macro", help="text in every macro instance's name")
args = parser.parse_args()

for net in ("VDD", "VSS"):
    path = os.path.join(args.ir_folder, f"{net}.voltage.csv")
    worst = {"macros": (0.0, ""), "cells": (0.0, "")}
    rows = 0
    with open(path) as text:
        for row in csv.DictReader(text):
            volts = float(row["Voltage"])
            drop = args.volts - volts if net == "VDD" else volts
            kind = "macros" if args.macros in row["Instance"] else "cells"
            if drop > worst[kind][0]:
                worst[kind] = (drop, row["Instance"])
            rows += 1
    if rows == 0 or not worst["macros"][1] or not worst["cells"][1]:
        sys.exit(f"drop_by_kind: {path} has no macro or no cell terminals")
    for kind, (drop, instance) in worst.items():
        print(f"{net} {kind:6s} {100 * drop / args.volts:.2f}% ({1000 * drop:.1f} mV) at {instance}")
