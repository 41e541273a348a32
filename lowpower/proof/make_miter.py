#!/usr/bin/env python3
"""Miter of one unit for the register clock gate proof, from the port lists of the flattened
unit before and after its registers were made outputs.

    make_miter.py UNIT UNIT_PORTS GATED_PORTS REFERENCE_PORTS MITER_SV
"""
import re
import sys
from pathlib import Path

# Latch of a register clock gate, the wrapper's kit cell
GATE_LATCH = re.compile(r"(.+\.)?u_\w+_gate\.u_cell\.iq")


def fail(message):
    sys.exit(f"make_miter: {message}")


def ports(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("module "):
        fail(f"{path} is not a port list")
    found = {}
    for line in lines[1:]:
        match = re.fullmatch(r"\s*(input|output|inout) \[(\d+):(\d+)\] (\S+)\s*", line)
        if not match:
            fail(f"{path}: unreadable line {line!r}")
        direction, high, low, name = match.groups()
        found[name] = (direction, int(high) - int(low) + 1)
    return found


def main():
    if len(sys.argv) != 6:
        fail("usage: make_miter.py UNIT UNIT_PORTS GATED_PORTS REFERENCE_PORTS MITER_SV")
    unit = sys.argv[1]
    original = ports(sys.argv[2])
    gated = ports(sys.argv[3])
    reference = ports(sys.argv[4])

    if "clk" not in original or "scan_en" not in original:
        fail(f"{unit} has no clk or scan_en")
    for name, (direction, _) in original.items():
        if gated.get(name) != original[name] or reference.get(name) != original[name]:
            fail(f"{unit}: port {name} differs between the copies")
        if direction == "inout":
            fail(f"{unit}: inout {name}")

    # Registers of both copies; only the added gates' latches may be the gated copy's own
    latches = sorted(set(gated) - set(reference))
    strays = [name for name in latches if not GATE_LATCH.fullmatch(name)]
    strays += sorted(set(reference) - set(gated))
    if strays:
        fail(f"{unit}: registers in one copy only: {' '.join(strays)}")
    if not latches:
        fail(f"{unit}: the gated copy has no clock gate latch")
    registers = [name for name in gated if name not in original and name not in latches]
    for name in registers:
        if gated[name] != reference[name]:
            fail(f"{unit}: register {name} differs in width")
    compared = [name for name, (direction, _) in original.items() if direction == "output"]
    compared += registers
    inputs = [name for name, (direction, _) in original.items()
              if direction == "input" and name not in ("clk", "scan_en")]

    # Plain names for the miter's nets
    nets = {}
    for name in list(original) + registers:
        net = re.sub(r"\W", "_", name)
        if net in nets.values():
            fail(f"{unit}: two ports map to net {net}")
        nets[name] = net

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "

    def width(name):
        bits = original[name][1] if name in original else gated[name][1]
        return f"[{bits - 1}:0] " if bits > 1 else ""

    total = sum(original[name][1] for name in inputs)
    lines = [f"// Miter of {unit}: gated copy against its reference, written by make_miter.py",
             f"module miter_{unit} (",
             "    input clk,"]
    lines += [f"    input {width(name)}{nets[name]}," for name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", "    (* gclk *) reg step;", ""]

    # Time model
    lines += ["    // Inputs hold at a rising edge of clk",
              "    reg clk_q = 1'b1;",
              f"    wire [{total - 1}:0] inputs = {{{', '.join(nets[name] for name in inputs)}}};",
              f"    reg  [{total - 1}:0] inputs_q;",
              "    always @(posedge step) begin",
              "        clk_q <= clk;",
              "        inputs_q <= inputs;",
              "    end",
              "    wire rise = clk & ~clk_q;",
              "    initial assume (!clk);",
              "    always @* if (rise) assume (inputs == inputs_q);",
              ""]

    # Both copies
    for copy in ("gated", "reference"):
        lines += [f"    wire {width(name)}{copy}_{nets[name]};" for name in compared]
        lines += [f"    {copy}_{unit} u_{copy} (",
                  "        .clk (clk),",
                  "        .scan_en (1'b0),"]
        lines += [f"        .{escaped(name)}({nets[name]})," for name in inputs]
        lines += [f"        .{escaped(name)}({copy}_{nets[name]})," for name in compared]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["    );", ""]

    # Equal registers and outputs in every step
    lines += ["    always @* begin"]
    lines += [f"        assert (gated_{nets[name]} == reference_{nets[name]});" for name in compared]
    lines += ["    end", "", "endmodule", ""]
    Path(sys.argv[5]).write_text("\n".join(lines))
    print(f"make_miter: {unit}: {len(registers)} registers and {len(compared) - len(registers)} "
          f"outputs compared, {len(latches)} gate latches, {total} input bits")


if __name__ == "__main__":
    main()
