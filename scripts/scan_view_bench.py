#!/usr/bin/env python3
"""Scan chain view against a layout's chain table, and the include of its testbench."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True, help="scan chain view, as make writes it into views/")
parser.add_argument("--table", required=True, help="chains.svh of the same layout, from scripts/layout_netlist.tcl")
parser.add_argument("--out", required=True, help="include for tests/netlist/scan_view_tb.sv")
args = parser.parse_args()

# Output pins, and whether each shows the complement of the value held
OUTPUT_INVERTS = {"Q": 0, "QN": 1}


def fail(message):
    sys.exit(f"scan_view: {message}")


# View
chains = {}
flops = []
with open(args.view) as text:
    for number, line in enumerate(text, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{args.view}:{number}"
        if words[0] == "chain" and len(words) == 6:
            chain, scan_in, scan_out, length, inverted = words[1:]
            chain = int(chain)
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                fail(f"{where}: chain {chain} runs from {scan_in} to {scan_out}")
            if chain in chains:
                fail(f"{where}: chain {chain} given twice")
            chains[chain] = {"length": int(length), "inverted": inverted == "yes", "flops": 0}
        elif words[0] == "flop" and len(words) == 8:
            chain, position, name, cell, scan_pin, output, inverted = words[1:]
            chain, position = int(chain), int(position)
            if chain not in chains:
                fail(f"{where}: flop of chain {chain} before its chain line")
            chains[chain]["flops"] += 1
            if position != chains[chain]["flops"]:
                fail(f"{where}: position {position} where {chains[chain]['flops']} comes next")
            if output not in OUTPUT_INVERTS:
                fail(f"{where}: output pin {output} of {name}")
            flops.append({"chain": chain, "position": position, "name": name,
                          "output": output, "inverted": inverted == "yes"})
        else:
            fail(f"{where}: not a chain or flop line")
        if words[-1] not in ("yes", "no"):
            fail(f"{where}: INVERTED is {words[-1]}")
if sorted(chains) != list(range(len(chains))):
    fail(f"chains {sorted(chains)} are not numbered from 0")
for chain, entry in chains.items():
    if entry["flops"] != entry["length"]:
        fail(f"chain {chain} lists {entry['flops']} flops of {entry['length']}")
if len({flop["name"] for flop in flops}) != len(flops):
    fail("a flop stands on the view twice")

# Chain table of the scan-shift check
table = open(args.table).read()


def parameter(name):
    match = re.search(rf"\b{name}\b[^=]*=\s*('\{{[^}}]*\}}|\d+)", table)
    if not match:
        fail(f"{args.table} has no {name}")
    value = match.group(1)
    return [int(item) for item in value[2:-1].split(",")] if value.startswith("'") else int(value)


lengths = parameter("LENGTH")
inverts = parameter("INVERTS")
differences = []
if parameter("CHAINS") != len(chains):
    differences.append(f"{parameter('CHAINS')} chains in the table, {len(chains)} in the view")
if parameter("SCAN_FLOPS") != len(flops):
    differences.append(f"{parameter('SCAN_FLOPS')} scan flops in the table, {len(flops)} in the view")
for chain in sorted(chains):
    if chain >= len(lengths):
        continue
    view = (chains[chain]["length"], int(chains[chain]["inverted"]))
    if view != (lengths[chain], inverts[chain]):
        differences.append(f"chain {chain}: table {lengths[chain]} flops, inverting {inverts[chain]}; "
                           f"view {view[0]} flops, inverting {view[1]}")
for difference in differences:
    print(f"FAIL  {difference}")
if differences:
    fail(f"the view and {args.table} differ")

# Include: the flops by index, each with its place, its expected polarity and its output
with open(args.out, "w") as include:
    include.write(f"localparam int VIEW_CHAINS = {len(chains)};\n")
    include.write(f"localparam int VIEW_FLOPS = {len(flops)};\n")
    include.write("localparam int VIEW_LENGTH [VIEW_CHAINS] = "
                  f"'{{{', '.join(str(chains[chain]['length']) for chain in sorted(chains))}}};\n")
    include.write("localparam bit VIEW_INVERTED [VIEW_CHAINS] = "
                  f"'{{{', '.join(str(int(chains[chain]['inverted'])) for chain in sorted(chains))}}};\n")
    for name, key in (("FLOP_CHAIN", "chain"), ("FLOP_POSITION", "position")):
        include.write(f"localparam int {name} [VIEW_FLOPS] = '{{{', '.join(str(flop[key]) for flop in flops)}}};\n")
    polarity = [str(int(flop["inverted"]) ^ OUTPUT_INVERTS[flop["output"]]) for flop in flops]
    include.write(f"localparam bit FLOP_OUTPUT_INVERTED [VIEW_FLOPS] = '{{{', '.join(polarity)}}};\n")
    include.write("string flop_name [VIEW_FLOPS];\n")
    include.write("wire [VIEW_FLOPS-1:0] flop_output;\n")
    for index, flop in enumerate(flops):
        include.write(f"assign flop_output[{index}] = dut.\\{flop['name']} .{flop['output']};\n")
    include.write("initial begin\n")
    for index, flop in enumerate(flops):
        include.write(f"    flop_name[{index}] = \"{flop['name']}\";\n")
    include.write("end\n")
print(f"scan_view: {len(chains)} chains and {len(flops)} flops, as in {args.table}")
