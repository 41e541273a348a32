#!/usr/bin/env python3
"""Read table of the register clock gates (gate_reads.txt), in two uses.

    gate_reads.py banks TABLE PATCH BANKS_JSON
        checks that the table covers every bit of every bank that the patch's gates clock, in
        release 2.1's design as synthesis writes it in JSON after proc, without flattening
    gate_reads.py pair TABLE MITER PAIR_V AFTER_PORTS AFTER_ALL BEFORE_ALL OUT_V
        writes MITER's pair module (pair_copies.py) with one assertion for each read line and
        instance, added before its endmodule
"""
import json
import re
import sys
from pathlib import Path

# The gate proof's own parser of the patch; no bytecode is left in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from make_reference import new_gates  # noqa: E402

# Numbers first, so that the digits of 2'd0 are not taken for a name
TOKEN = re.compile(r"(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-F_]+|\d+)"
                   r"|(?P<name>[A-Za-z_]\w*(?:\[\d+\]\.[A-Za-z_]\w*|\.[A-Za-z_]\w*)*)")
PART = re.compile(r"(.+)\[(\d+):(\d+)\]")


def fail(message):
    sys.exit(f"gate_reads: {message}")


def load(path):
    instances = {}
    reads = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split(None, 5)
        if fields[0] == "instance" and len(fields) == 4:
            instances[(fields[1], fields[2])] = "" if fields[3] == "-" else fields[3]
        elif fields[0] == "read" and len(fields) == 6:
            miter, module, gate, register, condition = fields[1:]
            part = PART.fullmatch(register)
            if part:
                register, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            else:
                high = low = None
            reads.append({"line": number, "miter": miter, "module": module, "gate": gate,
                          "register": register, "high": high, "low": low, "condition": condition})
        else:
            fail(f"{path}:{number}: unreadable line")
    for read in reads:
        if (read["miter"], read["module"]) not in instances:
            fail(f"{path}:{read['line']}: no instance line for {read['module']} in {read['miter']}")
    return instances, reads


def pattern(text):
    """Regular expression of a name in which * stands for one index, captured."""
    parts = [re.escape(part) for part in text.split("*")]
    if len(parts) > 2:
        return "(?P<index>\\d+)".join(parts[:2]) + "(?P=index)".join([""] + parts[2:])
    return "(?P<index>\\d+)".join(parts)


def module_name(name):
    return name.split("\\")[1] if name.startswith("$paramod\\") else name


# Banks of every gate, bit by bit, from the design's JSON
def banks(table, patch, design):
    instances, reads = load(table)
    gates = {Path(name).stem: names for name, names in new_gates(Path(patch)).items()}
    modules = json.loads(Path(design).read_text())["modules"]
    found = set()
    total_bits = 0
    status = 0
    for full_name, module in sorted(modules.items()):
        name = module_name(full_name)
        if name not in gates:
            continue
        aliases = {}
        for net, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            for index, bit in enumerate(info["bits"]):
                aliases.setdefault(bit, []).append((net, index))
        cells = {cell: info for cell, info in module["cells"].items()
                 if info["type"] == "atic_clock_gate" and cell.split(".")[-1] in gates[name]}
        for cell, info in sorted(cells.items()):
            found.add((name, cell.split(".")[-1]))
            clock = info["connections"]["gated_clk"][0]
            bits = []
            for flop in module["cells"].values():
                connections = flop["connections"]
                if "CLK" not in connections or connections["CLK"][0] != clock or "Q" not in connections:
                    continue
                # A loop variable in a clocked block becomes a flop with a constant input
                if all(isinstance(bit, str) for bit in connections["D"]):
                    continue
                bits += connections["Q"]
            if not bits:
                fail(f"{name}: gate {cell} clocks no register")
            rows = []
            for read in reads:
                if read["module"] != name:
                    continue
                match = re.fullmatch(pattern(read["gate"]), cell)
                if not match:
                    continue
                index = match.groupdict().get("index")
                register = read["register"].replace("*", index) if index else read["register"]
                rows.append((read, re.compile(pattern(register))))
            if not rows:
                print(f"gate_reads: {name}: gate {cell} has no read line")
                status = 1
                continue
            used = set()
            missing = {}
            registers = set()
            for bit in bits:
                covered = False
                for read, register in rows:
                    for net, index in aliases.get(bit, []):
                        if register.fullmatch(net) and (read["high"] is None or read["low"] <= index <= read["high"]):
                            covered = True
                            used.add(read["line"])
                            registers.add(net)
                if not covered:
                    for net, index in aliases.get(bit, [("?", 0)]):
                        missing.setdefault(net, []).append(index)
            for net, indices in sorted(missing.items()):
                print(f"gate_reads: {name}: {cell}: {net} bits {min(indices)} to {max(indices)} have no read line")
                status = 1
            for read, _ in rows:
                if read["line"] not in used:
                    print(f"gate_reads: {table}:{read['line']}: {read['register']} is not in the bank of {cell}")
                    status = 1
            total_bits += len(bits)
            miters = sorted({read["miter"] for read, _ in rows})
            print(f"gate_reads: {name}: {cell}: {len(bits)} bits in {len(registers)} registers, "
                  f"read lines in {' '.join(miters)}")
    expected = {(module, gate) for module, names in gates.items() for gate in names}
    for module, gate in sorted(expected - found):
        print(f"gate_reads: {module}: gate {gate} of the patch not found in the design")
        status = 1
    for read in reads:
        if (read["module"], read["gate"].split(".")[-1]) not in expected:
            print(f"gate_reads: {table}:{read['line']}: {read['gate']} is not a gate of the patch")
            status = 1
    if status:
        sys.exit(1)
    print(f"gate_reads: {len(expected)} gates of the patch, {total_bits} bank bits, every one with a read line")


def ports(path):
    found = {}
    for line in Path(path).read_text().splitlines()[1:]:
        match = re.fullmatch(r"\s*(input|output|inout) \[(\d+):(\d+)\] (\S+)\s*", line)
        if not match:
            fail(f"{path}: unreadable line {line!r}")
        found[match.group(4)] = int(match.group(2)) - int(match.group(3)) + 1
    return found


def net(copy, name):
    return f"{copy}_" + re.sub(r"\W", "_", name)


# Read assertions of one miter, added to its pair module
def pair(table, miter, pair_v, after_ports, after_all, before_all, out):
    instances, reads = load(table)
    reads = [read for read in reads if read["miter"] == miter]
    if not reads:
        fail(f"no read lines for miter {miter}")
    unit = ports(after_ports)
    after = ports(after_all)
    before = ports(before_all)
    registers = {name: bits for name, bits in after.items() if name not in unit}

    def condition(text, prefix, index, read):
        text = text.replace("@", prefix)
        if index is not None:
            text = text.replace("*", index)

        def resolve(match):
            if match.group("number"):
                return match.group(0)
            name = match.group("name")
            if name not in after:
                fail(f"{table}:{read['line']}: {name} is not a port or register of the {miter} unit")
            return net("after", name)
        return TOKEN.sub(resolve, text)

    lines = ["", "    // Read assertions, written by gate_reads.py from gate_reads.txt", "    always @* begin",
             "        if (check) begin"]
    count = 0
    labels = set()
    for read in reads:
        prefix = instances[(miter, read["module"])]
        expression = "^" + pattern(prefix).replace("(?P<index>\\d+)", "\\d+") if "*" in prefix else "^" + re.escape(prefix)
        matches = []
        for name in registers:
            head = re.match(expression, name)
            if not head:
                continue
            found = re.fullmatch(pattern(read["register"]), name[head.end():])
            if found:
                matches.append((name, head.group(0), found.groupdict().get("index")))
        if not matches:
            fail(f"{table}:{read['line']}: {read['register']} matches no register of the {miter} unit")
        for name, path, index in sorted(matches):
            if name not in before or before[name] != registers[name]:
                fail(f"{table}:{read['line']}: {name} is not a register of the same width in both copies")
            if read["high"] is not None:
                if read["high"] >= registers[name] or read["low"] > read["high"]:
                    fail(f"{table}:{read['line']}: {name} has no bits {read['high']}:{read['low']}")
                bits = f"[{read['high']}:{read['low']}]"
            else:
                bits = ""
            gate = read["gate"].replace("*", index) if index is not None else read["gate"]
            label = re.sub(r"\W+", "_", f"read_{path}{gate}_{name[len(path):]}{bits}").strip("_")
            while label in labels:
                label += "_"
            labels.add(label)
            lines.append(f"            if ({condition(read['condition'], path, index, read)})")
            lines.append(f"                {label}: assert ({net('after', name)}{bits} == {net('before', name)}{bits});")
            count += 1
    lines += ["        end", "    end", ""]

    text = Path(pair_v).read_text()
    end = text.rstrip().rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        fail(f"{pair_v} is not one module")

    # A fault search must show the fault at a read, so it leaves out the register assertions
    start = text.find("    // Registers that no data hold touches stay equal\n")
    stop = text.find("\n    end\n", start)
    if start < 0 or stop < 0 or text.count("Registers that no data hold touches") != 1:
        fail(f"{pair_v} has no block of register assertions")
    stop += len("\n    end\n")
    text = text[:start] + "`ifndef FAULT_SEARCH\n" + text[start:stop] + "`endif\n" + text[stop:]
    end = text.rstrip().rfind("endmodule")
    Path(out).write_text(text[:end].rstrip("\n") + "\n" + "\n".join(lines) + "\n" + text[end:])
    print(f"gate_reads: {miter}: {count} read assertions from {len(reads)} read lines")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "banks":
        banks(*sys.argv[2:])
    elif len(sys.argv) == 9 and sys.argv[1] == "pair":
        pair(*sys.argv[2:])
    else:
        fail("usage: gate_reads.py banks TABLE PATCH BANKS_JSON | "
             "pair TABLE MITER PAIR_V AFTER_PORTS AFTER_ALL BEFORE_ALL OUT_V")


if __name__ == "__main__":
    main()
