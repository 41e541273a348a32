#!/usr/bin/env python3
"""The two netlists of the ECO's compare: the new RTL's synthesis against the frozen layout.

Registers that only the new design has are added to the frozen netlist with their data pin
tied low, so that every register has its partner and each compare point is judged on its own.
Their data pins then differ, as do the points that read them. scan_out leaves the new netlist,
as it left the layout's.
"""
import argparse
import re

from netlists import fail, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="the frozen layout's netlist without scan outputs")
parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
args = parser.parse_args()



def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


_, frozen = read_netlist(args.frozen)
_, new = read_netlist(args.new)

# New design without scan outputs
text = open(args.new).read()
text, header = re.subn(r",\s*scan_out\s*\);", ");", text, count=1)
text, declaration = re.subn(r"\n\s*output\s+\[\d+:0\]\s+scan_out;", "", text, count=1)
text, ties = re.subn(r"\.Y\(scan_out\[\d+\]\)", ".Y()", text)
if header != 1 or declaration != 1:
    fail("scan_out not found once in the port list of the new netlist")
open(args.golden, "w").write(text)

# Frozen netlist with a stand-in for each new register
clock_of = {}
for name, (master, connections) in new.items():
    if name in frozen and re.match(r"(DFF|SDF)", master) and "CLK" in connections:
        clock_of.setdefault(connections["CLK"], frozen[name][1]["CLK"])
stand_ins = []
for name, (master, connections) in sorted(new.items()):
    if name in frozen or not re.match(r"(DFF|SDF)", master):
        continue
    clock = clock_of.get(connections.get("CLK"))
    if clock is None:
        fail(f"no frozen register shares the clock of {name}")
    outputs = "".join(f",\n    .{pin}()" for pin in ("QN", "Q") if pin in connections)
    stand_ins.append(f" {master} \\{name}  (.CLK({verilog_name(clock)}),\n    .D(1'b0){outputs});\n")
text = open(args.frozen).read()

# Copies of a clock gate that the layout split by place (NAME_N, driving NAME_clock_N) have no
# partner in the synthesis: each copy goes, and its registers hang on the gate that it copies.
# The copies' enables may come through repair buffers, so the compare decides what they gate.
merged = 0
for name, (master, connections) in sorted(frozen.items()):
    found = re.fullmatch(r"(.+)_(\d+)", name)
    if not master.startswith("ICG") or name in new or not found or found.group(1) not in frozen:
        continue
    original = found.group(1)
    if not frozen[original][0].startswith("ICG"):
        fail(f"{name} copies {original}, which is no clock gate")
    copy_net = connections["GCLK"]
    text, removed = re.subn(r"\n\s*ICG\S+\s+" + re.escape(verilog_name(name)) + r"\s*\([^;]*\);", "", text)
    if removed != 1:
        fail(f"clock gate {name} not found once in the frozen netlist")
    text, uses = re.subn(r"\(" + re.escape(verilog_name(copy_net)) + r"\s*\)", f"({verilog_name(frozen[original][1]['GCLK'])})", text)
    if not uses:
        fail(f"the clock of {name} reaches no register")
    merged += 1

end = text.rindex("endmodule")
open(args.candidate, "w").write(text[:end] + "".join(stand_ins) + text[end:])
print(f"compare_inputs: {len(stand_ins)} registers of the new design stand in the frozen netlist"
      + (f", {merged} split clock gate copies merged" if merged else ""))
