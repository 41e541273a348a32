#!/usr/bin/env python3
"""Writes the module that holds both copies of a unit for a hold miter, from the port lists that
synthesis prints (portlist) of each flattened copy before and after expose -dff.

    pair_copies.py NAME BEFORE_PORTS BEFORE_ALL AFTER_PORTS AFTER_ALL HELD PAIR_V

Every input, output and register of each copy becomes a port of NAME_pair, prefixed before_ or
after_. Registers of both copies start equal, and those that HELD does not list are asserted
equal while the input check is set. HELD lists one register a line, * matching any text.
"""
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"pair_copies: {message}")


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
        if direction == "inout":
            fail(f"{path}: inout {name}")
        found[name] = (direction, int(high) - int(low) + 1)
    return found


def held_patterns(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append((line, re.compile(".*".join(re.escape(part) for part in line.split("*")))))
    return patterns


def main():
    if len(sys.argv) != 8:
        fail("usage: pair_copies.py NAME BEFORE_PORTS BEFORE_ALL AFTER_PORTS AFTER_ALL HELD PAIR_V")
    name = sys.argv[1]
    copies = {}
    for copy, unit_path, all_path in (("before", sys.argv[2], sys.argv[3]), ("after", sys.argv[4], sys.argv[5])):
        unit = ports(unit_path)
        every = ports(all_path)
        registers = {port: every[port][1] for port in every if port not in unit}
        copies[copy] = (unit, registers)
    patterns = held_patterns(sys.argv[6])

    # Registers of both copies
    before_registers = copies["before"][1]
    after_registers = copies["after"][1]
    common = [register for register in before_registers if register in after_registers]
    for register in common:
        if before_registers[register] != after_registers[register]:
            fail(f"register {register} differs in width between the copies")
    held = set()
    for text, pattern in patterns:
        matched = [register for register in common if pattern.fullmatch(register)]
        if not matched:
            fail(f"held register {text} matches no register of both copies")
        held.update(matched)

    nets = {}

    def net(copy, port):
        plain = f"{copy}_" + re.sub(r"\W", "_", port)
        if nets.setdefault(plain, (copy, port)) != (copy, port):
            fail(f"{port} and {nets[plain][1]} map to one net")
        return plain

    def escaped(port):
        return port if re.fullmatch(r"[A-Za-z_]\w*", port) else "\\" + port + " "

    def width(bits):
        return f"[{bits - 1}:0] " if bits > 1 else ""

    declarations = ["    input check,", "    input clk,"]
    instances = []
    for copy in ("before", "after"):
        unit, registers = copies[copy]
        if "clk" not in unit:
            fail(f"the {copy} copy has no clk")
        connections = ["        .clk (clk),"]
        if "scan_en" in unit:
            connections.append("        .scan_en (1'b0),")
        for port, (direction, bits) in unit.items():
            if port in ("clk", "scan_en"):
                continue
            declarations.append(f"    {direction} {width(bits)}{net(copy, port)},")
            connections.append(f"        .{escaped(port)}({net(copy, port)}),")
        for port, bits in registers.items():
            declarations.append(f"    output {width(bits)}{net(copy, port)},")
            connections.append(f"        .{escaped(port)}({net(copy, port)}),")
        connections[-1] = connections[-1].rstrip(",")
        instances += [f"    {name}_{copy} u_{copy} ("] + connections + ["    );", ""]
    declarations[-1] = declarations[-1].rstrip(",")

    lines = [f"// Both copies of {name}, written by pair_copies.py", f"module {name}_pair ("]
    lines += declarations + [");", ""] + instances
    lines += ["    // Registers of both copies start equal"]
    lines += ["    initial begin"]
    lines += [f"        assume ({net('before', r)} == {net('after', r)});" for r in common]
    lines += ["    end", "", "    // Registers that no data hold touches stay equal", "    always @* begin",
              "        if (check) begin"]
    lines += [f"            assert ({net('before', r)} == {net('after', r)});" for r in common if r not in held]
    lines += ["        end", "    end", "", "endmodule", ""]
    Path(sys.argv[7]).write_text("\n".join(lines))
    only = sorted(set(before_registers) ^ set(after_registers))
    print(f"pair_copies: {name}: {len(common)} registers in both copies, {len(held)} held, "
          f"{len(only)} in one copy ({' '.join(only)})")


if __name__ == "__main__":
    main()
