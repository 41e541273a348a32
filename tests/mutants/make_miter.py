#!/usr/bin/env python3
"""Writes the miter of a unit against its mutant from the two port lists (Yosys portlist).

Every input is shared. Plain outputs must be equal in every step. The pins of an everted macro
must be equal whenever the design's copy enables it, and its enable and clock always; the pins
of an everted clock gate must be equal always.
An assumption on the environment, if any, is written in terms of the design copy's outputs
(design_NAME) and the shared inputs (in_NAME), and holds for the values that each rising edge
of the clock samples.
An output whose later use is known may be compared only under a condition (NAME=EXPRESSION,
several joined by semicolons), written in the same terms.
With CONTENTS set to "contents:PATTERN", each macro whose instance matches keeps the word of one freely chosen address per copy
and returns it on a read of that address, a value shared by both copies on a read of any other
address, and a value of each copy's own after a write or an idle edge. Its pins are then not
compared, only what the unit makes of its contents.
    make_miter.py UNIT CLOCK RESET DESIGN_PORTS MUTANT_PORTS MITER_SV [ASSUMPTION [CONDITIONS [CONTENTS]]]
"""
import fnmatch
import re
import sys

unit, clock, reset, design_ports, mutant_ports, miter_path = sys.argv[1:7]
assumption = sys.argv[7] if len(sys.argv) > 7 and sys.argv[7] != "-" else None
conditions = {}
if len(sys.argv) > 8 and sys.argv[8] != "-":
    for item in sys.argv[8].split(";"):
        name, _, expression = item.partition("=")
        if not expression:
            sys.exit(f"make_miter: unreadable condition {item}")
        conditions[name.strip()] = expression.strip()
contents = None
if len(sys.argv) > 9 and sys.argv[9] != "pins":
    kind, _, pattern = sys.argv[9].partition(":")
    if kind != "contents":
        sys.exit(f"make_miter: unknown macro model {sys.argv[9]}")
    contents = re.compile(fnmatch.translate(pattern or "*"))


def read_ports(path):
    ports = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("module") or line.startswith("end"):
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if not match:
            sys.exit(f"make_miter: unreadable port line in {path}: {line}")
        direction, high, low, name = match.groups()
        if direction == "inout":
            sys.exit(f"make_miter: inout port {name}")
        ports.append((direction, int(high) - int(low) + 1, name))
    return ports


design = read_ports(design_ports)
mutant = read_ports(mutant_ports)
if design != mutant:
    only = set(design) ^ set(mutant)
    sys.exit(f"make_miter: the copies' ports differ: {sorted(only)[:5]}")
names = [name for _, _, name in design]
if clock not in names or reset not in names:
    sys.exit(f"make_miter: no port {clock} or {reset}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


inputs = [(width, name) for direction, width, name in design if direction == "input" and name != clock]
read_ports = []
if contents:
    read_ports = [(width, name) for width, name in inputs
                  if name.endswith(".u_macro.rd_out") and contents.match(name[:-len(".u_macro.rd_out")])]
    if not read_ports:
        sys.exit("make_miter: no macro matches the contents model")
    inputs = [item for item in inputs if item not in read_ports]
outputs = [(width, name) for direction, width, name in design if direction == "output"]

macro_pins = {}
gate_pins = []
plain = []
for width, name in outputs:
    match = re.fullmatch(r"(.*\.u_macro)\.(addr_in|we_in|wd_in|ce_in|clk)", name)
    if match:
        macro_pins.setdefault(match.group(1), {})[match.group(2)] = (width, name)
    elif re.fullmatch(r".*\.u_clock_gate\.(CLK|ENA|SE)", name):
        gate_pins.append((width, name))
    else:
        plain.append((width, name))
for macro, pins in macro_pins.items():
    if set(pins) != {"addr_in", "we_in", "wd_in", "ce_in", "clk"}:
        sys.exit(f"make_miter: macro {macro} lacks pins: {sorted(pins)}")

lines = []
add = lines.append
add(f"// Written by tests/mutants/make_miter.py: {unit} against its mutant")
add("module miter (")
add(",\n".join(f"    input [{width - 1}:0] in_{local(name)}" for width, name in inputs))
add(");")
add("    (* gclk *) reg step;")
add("    reg clk = 1'b0;")
add("    reg started = 1'b0;")
total = sum(width for width, _ in inputs)
add(f"    wire [{total - 1}:0] inputs = {{{', '.join('in_' + local(name) for _, name in inputs)}}};")
add(f"    reg  [{total - 1}:0] inputs_q;")
add("    always @(posedge step) begin")
add("        clk <= !clk;")
add("        inputs_q <= inputs;")
add("        started <= started | clk;")
add("    end")
add(f"    initial assume (in_{local(reset)});")
add("    always @* if (clk) assume (inputs == inputs_q);")
add("")
for width, name in read_ports:
    macro = local(name[:-len(".rd_out")])
    add(f"    (* anyconst *) reg [7:0] {macro}_tracked;")
    add(f"    (* anyseq *) reg [{width - 1}:0] {macro}_other;")
    for copy in ("design", "mutant"):
        add(f"    (* anyseq *) reg [{width - 1}:0] {copy}_{macro}_junk;")
        add(f"    reg [{width - 1}:0] {copy}_{macro}_word = {width}'d0;")
        add(f"    reg [{width - 1}:0] {copy}_{local(name)} = {width}'d0;")
for width, name in read_ports:
    macro = local(name[:-len(".rd_out")])
    for copy in ("design", "mutant"):
        pin = f"{copy}_{macro}_"
        add("    always @(posedge clk) begin")
        add(f"        if ({pin}ce_in && {pin}we_in && {pin}addr_in == {macro}_tracked) {pin}word <= {pin}wd_in;")
        add(f"        if ({pin}ce_in && !{pin}we_in)")
        add(f"            {copy}_{local(name)} <= {pin}addr_in == {macro}_tracked ? {pin}word : {macro}_other;")
        add("        else")
        add(f"            {copy}_{local(name)} <= {pin}junk;")
        add("    end")
add("")
for copy in ("design", "mutant"):
    for width, name in outputs:
        add(f"    wire [{width - 1}:0] {copy}_{local(name)};")
    add(f"    {copy}_{unit} u_{copy} (")
    connections = [f"        .{escaped(clock)}(clk)"]
    connections += [f"        .{escaped(name)}(in_{local(name)})" for _, name in inputs]
    connections += [f"        .{escaped(name)}({copy}_{local(name)})" for _, name in read_ports]
    connections += [f"        .{escaped(name)}({copy}_{local(name)})" for _, name in outputs]
    add(",\n".join(connections))
    add("    );")
add("")
if assumption:
    add(f"    always @* if (!clk) assume ({assumption});")
    add("")
add("    always @* begin")
add("        if (started) begin")
for width, name in plain + gate_pins:
    check = f"assert (design_{local(name)} == mutant_{local(name)});"
    if name in conditions:
        add(f"            if ({conditions.pop(name)}) {check}")
    else:
        add(f"            {check}")
if conditions:
    sys.exit(f"make_miter: conditions on unknown outputs: {sorted(conditions)}")
modelled = {name[:-len(".rd_out")] for _, name in read_ports}
for macro, pins in sorted(macro_pins.items()):
    if macro in modelled:
        continue
    enable = local(pins["ce_in"][1])
    add(f"            assert (design_{enable} == mutant_{enable});")
    clk_pin = local(pins["clk"][1])
    add(f"            assert (design_{clk_pin} == mutant_{clk_pin});")
    add(f"            if (design_{enable}) begin")
    for pin in ("addr_in", "we_in", "wd_in"):
        signal = local(pins[pin][1])
        add(f"                assert (design_{signal} == mutant_{signal});")
    add("            end")
add("        end")
add("    end")
add("endmodule")
open(miter_path, "w").write("\n".join(lines) + "\n")
print(f"make_miter: {len(inputs)} shared inputs, {len(plain)} outputs, {len(macro_pins)} macros, "
      f"{len(gate_pins)} clock gate pins")
