#!/usr/bin/env python3
"""Clocked share of release 2.1's gated banks on the workload, against the same registers in release 2.0."""

import argparse
import re
import sys

# Gated banks: scope under the design, clock gate, registers, and their load condition in
# release 2.0's RTL. A [*] index runs over the slices (TAPS) or the tap lanes (2 TAPS).
BANKS = [
    ("u_capture.window[0]", "u_pack_gate", "pack word", "stores"),
    ("u_capture.window[1]", "u_pack_gate", "pack word", "stores"),
    ("u_capture.window[2]", "u_pack_gate", "pack word", "stores"),
    ("u_capture", "u_strobe_gate", "strobe_delay decision_pack decision_write_word", "1"),
    ("u_capture", "u_main_return_gate", "main_register", "main_return"),
    ("u_capture", "u_decision_return_gate", "decision_register", "decision_return"),
    ("u_capture", "u_upper_return_gate", "upper_high upper_low", "upper_return"),
    ("u_capture", "u_lower_return_gate", "lower_high lower_low", "lower_return"),
    ("u_aligner", "u_head_gate", "upper_head lower_head", "1"),
    ("u_aligner", "u_select_gate", "main_pair decision_pair", "1"),
    ("u_aligner", "u_target_gate", "target_residual0 target_residual1 target_decisions", "1"),
    ("u_aligner", "u_partial_gate",
     "partial_residual0 partial_residual1 partial_decisions partial_sum0 partial_sum1 partial_carry0 partial_carry1", "1"),
    ("u_aligner", "u_sum_gate", "sum_residual0 sum_residual1 sum_decisions cancellation0 cancellation1", "1"),
    ("u_aligner", "u_error_gate", "error0 error1 error_decision_stage", "1"),
    ("u_aligner", "u_broadcast_gate", "broadcast_stage", "1"),
    ("u_correlator_array", "u_line_gate", "upper_line lower_line", "1"),
    ("u_correlator_array.slice[*].u_slice", "u_filter_gate",
     "upper_product0 upper_product1 lower_product0 lower_product1", "1"),
    ("u_correlator_array.slice[*].u_slice", "u_correlation_gate",
     "upper_correlation0 upper_correlation1 lower_correlation0 lower_correlation1", "1"),
    ("u_correlator_array.slice[*].u_slice", "u_sum_gate", "upper_sum lower_sum", "product_valid"),
    ("u_tap_update", "u_step_gate", "tap[*].step", "1"),
    ("u_tap_update", "u_tap_gate", "tap[*].value", "rst | taps_load | apply"),
    ("u_replay", "u_count_gate", "count base_value replay_value pass_offset_upper pass_offset_lower",
     "rst | pass_start | slice_valid | count_done & pass_kind != 2'd1"),
    ("u_tap_table", "u_read_gate", "read_word_q", "lookup_read_valid | axi_read_issued | cal_read_issued"),
    ("u_tap_table", "u_stored_gate", "stored_word_q", "cal_read_issued"),
    ("u_registers", "u_register_gate",
     "ack_toggle_q response_data_q cal_index_q fit_passes_minus1_q from_stored_q step_shift_q offset_upper_q "
     "offset_lower_q g0_q g1_q g2_q det_latency_q irq_enable table_index_q parity_invert window",
     "rst | axi_reset | serve | table_read_valid"),
]

RELEASES = ("2.0", "2.1")


def taps_of(top):
    match = re.search(r"parameter\s+TAPS\s*=\s*(\d+)", open(top).read())
    if not match:
        sys.exit(f"bank_activity: no TAPS parameter in {top}")
    return int(match.group(1))


def expand(name, taps):
    """Every copy of a name with a [*] index."""
    match = re.search(r"(\w+)\[\*\]", name)
    if not match:
        return [name]
    count = {"slice": taps, "tap": 2 * taps}[match.group(1)]
    return [name.replace("[*]", f"[{index}]", 1) for index in range(count)]


def instances(taps):
    """(bank number, scope, registers) of every gate instance, slices one by one."""
    found = []
    for number, (scope, gate, registers, load) in enumerate(BANKS):
        for copy in expand(scope, taps):
            names = [name for register in registers.split() for name in expand(register, taps)]
            found.append((number, copy, names))
    return found


def scoped(expression, scope):
    return re.sub(r"(?<!['\w])([A-Za-z_]\w*)", lambda match: f"{scope}.{match.group(1)}", expression)


# Monitor

def write_monitor(release, taps, out):
    lines = [
        "// Workload monitor of the gated banks, written by lowpower/bank_activity.py",
        "`timescale 1ns/1ps",
        "",
        "module bank_monitor;",
        "",
        "    atic_tb bench ();",
        "",
        "    string file = \"workload.saif\";",
        "    bit seen_reset = 1'b0;",
        "    bit started = 1'b0;",
        "    bit in_pass = 1'b0;",
        "    longint first_edge = 0;",
        "    longint cycles = 0;",
        "    longint reset_cycles = 0;",
        "    longint pass_cycles = 0;",
        "    longint passes = 0;",
    ]
    found = instances(taps)
    for index, (number, scope, names) in enumerate(found):
        path = f"bench.dut.{scope}"
        values = ", ".join(f"{path}.{name}" for name in names)
        lines += [
            f"    longint enabled_{index} = 0;",
            f"    longint loaded_{index} = 0;",
            f"    longint changed_{index} = 0;",
            f"    logic [$bits({{{values}}})-1:0] last_{index};",
        ]

    lines += [
        "",
        "    initial void'($value$plusargs(\"saif=%s\", file));",
        "",
        "    // The window opens at the first edge after power-up without the core reset",
        "    always @(posedge bench.clk) begin",
        "        if (!started && seen_reset && bench.dut.rst === 1'b0) begin",
        "            started = 1'b1;",
        "            first_edge = bench.edge_count + 1;",
        "            $dumpfile(file);",
        "            $dumpvars(0, bench.dut);",
        "        end",
        "        if (bench.dut.rst === 1'b1) seen_reset = 1'b1;",
        "        if (started) begin",
        "            cycles++;",
        "            if (bench.dut.rst !== 1'b0) reset_cycles++;",
        "            if (bench.dut.u_capture.reading === 1'b1 && !in_pass) begin",
        "                in_pass = 1'b1;",
        "                passes++;",
        "            end",
        "            if (in_pass) pass_cycles++;",
        "            if (bench.dut.pass_done === 1'b1) in_pass = 1'b0;",
    ]
    for index, (number, scope, names) in enumerate(found):
        scope_path = f"bench.dut.{scope}"
        gate = BANKS[number][1]
        values = ", ".join(f"{scope_path}.{name}" for name in names)
        if release == "2.1":
            lines.append(f"            if ({scope_path}.{gate}.enable === 1'b1) enabled_{index}++;")
        else:
            lines.append(f"            if (({scoped(BANKS[number][3], scope_path)}) === 1'b1) loaded_{index}++;")
        lines += [
            f"            if (cycles > 1 && {{{values}}} !== last_{index}) changed_{index}++;",
            f"            last_{index} = {{{values}}};",
        ]
    lines += [
        "        end",
        "    end",
        "",
        "    final begin",
        "        $display(\"monitor: window from edge %0d, %0d cycles, %0d in reset, %0d in %0d passes\",",
        "                 first_edge, cycles, reset_cycles, pass_cycles, passes);",
    ]
    for index, (number, scope, names) in enumerate(found):
        lines.append(f"        $display(\"monitor: {scope}.{BANKS[number][1]} enabled %0d loaded %0d changed %0d\", "
                     f"enabled_{index}, loaded_{index}, changed_{index});")
    lines += ["    end", "", "endmodule"]
    open(out, "w").write("\n".join(lines) + "\n")


# Results

def read_monitor(path):
    window = None
    counts = {}
    for line in open(path):
        match = re.match(r"monitor: window from edge (\d+), (\d+) cycles, (\d+) in reset, (\d+) in (\d+) passes", line)
        if match:
            window = dict(zip(("first_edge", "cycles", "reset", "pass", "passes"), map(int, match.groups())))
        match = re.match(r"monitor: (\S+) enabled (\d+) loaded (\d+) changed (\d+)", line)
        if match:
            counts[match.group(1)] = dict(zip(("enabled", "loaded", "changed"), map(int, match.groups()[1:])))
    if window is None or not counts:
        sys.exit(f"bank_activity: {path} holds no monitor counts")
    return window, counts


def read_saif(path, scope):
    """Toggle count of every bit under scope, by its path below it with dots."""
    counts = {}
    stack = []
    prefix = scope.split("/")
    for line in open(path):
        text = line.strip()
        match = re.match(r"\(INSTANCE\s+(\S+)", text)
        if match:
            stack.append(match.group(1).replace("\\", ""))
            continue
        if text.startswith("(NET") or text.startswith("(PORT"):
            stack.append(None)
            continue
        match = re.match(r"\((\S+)\s+\(T0.*\(TC\s+(\d+)\)", text)
        if match:
            names = [level for level in stack if level]
            if names[:len(prefix)] == prefix:
                net = match.group(1).replace("\\", "")
                counts[".".join(names[len(prefix):] + [net])] = int(match.group(2))
            continue
        if text == ")" and stack:
            stack.pop()
    return counts


def register_toggles(saif, scope, names):
    """Bits and toggles of registers, in whatever form the SAIF gives their bits."""
    bits = 0
    toggles = 0
    for name in names:
        base = f"{scope}.{name}"
        found = [key for key in saif if key == base or (key.startswith(base + "[") and key[len(base):].count("[") == 1)]
        if not found:
            sys.exit(f"bank_activity: no {base} in the SAIF")
        bits += len(found)
        toggles += sum(saif[key] for key in found)
    return bits, toggles


def netlist_flops(path):
    """Flops behind each clock gate of a synthesized netlist, by the gate's instance name."""
    text = open(path).read()
    gates = {}
    for match in re.finditer(r"ICGx\w+\s+\\?(\S+)\s*\(\s*\.GCLK\(([^)]+)\)", text):
        gates[match.group(1)] = match.group(2).strip()
    loads = {}
    for match in re.finditer(r"\b(?:S?DFF\w+)\s+\\?(\S+)\s*\(([^;]*)\);", text):
        clock = re.search(r"\.CLK\(([^)]+)\)", match.group(2))
        if clock:
            net = clock.group(1).strip()
            loads[net] = loads.get(net, 0) + 1
    return {name: loads.get(net, 0) for name, net in gates.items()}


def percent(value):
    return f"{100.0 * value:.2f}%"


def report(arguments):
    taps = taps_of(arguments.top)
    windows = {}
    counts = {}
    saifs = {}
    for release, log, saif in zip(RELEASES, arguments.monitor, arguments.saif):
        windows[release], counts[release] = read_monitor(log)
        saifs[release] = read_saif(saif, arguments.scope)
    if windows["2.0"]["cycles"] != windows["2.1"]["cycles"]:
        sys.exit("bank_activity: the two releases ran the workload in different windows")
    cycles = windows["2.1"]["cycles"]
    flops = netlist_flops(arguments.netlist)

    # Figures of every gate instance
    rows = []
    edge_error = 0
    found = instances(taps)
    for number, (scope, gate, registers, load) in enumerate(BANKS):
        copies = []
        for bank, copy, names in found:
            if bank != number:
                continue
            name = f"{copy}.{gate}"
            if f"{name}.u_cell" not in flops:
                sys.exit(f"bank_activity: no clock gate {name} in {arguments.netlist}")
            for release in RELEASES:
                if name not in counts[release]:
                    sys.exit(f"bank_activity: no monitor count of {name} for release {release}")
            bits, toggles = register_toggles(saifs["2.1"], copy, names)
            bits_before, toggles_before = register_toggles(saifs["2.0"], copy, names)
            if bits != bits_before:
                sys.exit(f"bank_activity: {name} has {bits} bits in 2.1 and {bits_before} in 2.0")
            gated = saifs["2.1"].get(f"{name}.gated_clk")
            if gated is None:
                sys.exit(f"bank_activity: no {name}.gated_clk in release 2.1's SAIF")
            edge_error = max(edge_error, abs((gated + 1) // 2 - counts["2.1"][name]["enabled"]))
            copies.append({
                "flops": flops[f"{name}.u_cell"],
                "bits": bits,
                "clocked": counts["2.1"][name]["enabled"],
                "changed": counts["2.1"][name]["changed"] / cycles,
                "toggles": toggles / bits / cycles,
                "loaded_before": counts["2.0"][name]["loaded"] / cycles,
                "changed_before": counts["2.0"][name]["changed"] / cycles,
                "toggles_before": toggles_before / bits / cycles,
            })
        label = f"{scope}.{gate}" + (f" ({len(copies)})" if len(copies) > 1 else "")
        rows.append((label, copies))

    def mean(copies, key):
        return sum(copy[key] for copy in copies) / len(copies)

    def differs(copies, key):
        values = [copy[key] for copy in copies]
        return "*" if max(values) - min(values) > 0.00005 * (cycles if key == "clocked" else 1) else " "

    header = (f"{'gate instance (copies)':60} {'flops':>5} {'bits':>5} {'clocked':>8} {'clocked':>8} {'changes':>8} "
              f"{'toggles':>7} {'loads':>8} {'changes':>8} {'toggles':>7}")
    subheader = (f"{'':60} {'2.1':>5} {'RTL':>5} {'cycles':>8} {'2.1':>8} {'2.1':>8} {'2.1':>7} {'2.0':>8} "
                 f"{'2.0':>8} {'2.0':>7}")
    table = [header, subheader, "-" * len(header)]
    totals = {key: 0.0 for key in ("flops", "clocked", "changed", "toggles", "loaded_before", "changed_before",
                                   "toggles_before")}
    for label, copies in rows:
        clocked = mean(copies, "clocked")
        table.append(
            f"{label:60} {sum(c['flops'] for c in copies):5d} {sum(c['bits'] for c in copies):5d} "
            f"{clocked:8.0f} {percent(clocked / cycles):>7}{differs(copies, 'clocked')}"
            f"{percent(mean(copies, 'changed')):>8}{differs(copies, 'changed')}"
            f"{mean(copies, 'toggles'):7.3f} {percent(mean(copies, 'loaded_before')):>8} "
            f"{percent(mean(copies, 'changed_before')):>8}{differs(copies, 'changed_before')}"
            f"{mean(copies, 'toggles_before'):7.3f}")
        for copy in copies:
            totals["flops"] += copy["flops"]
            totals["clocked"] += copy["flops"] * copy["clocked"] / cycles
            for key in ("changed", "toggles", "loaded_before", "changed_before", "toggles_before"):
                totals[key] += copy["flops"] * copy[key]
    table.append("-" * len(header))
    weighted = {key: totals[key] / totals["flops"] for key in totals if key != "flops"}
    table.append(
        f"{'all gated banks, weighted by flops':60} {int(totals['flops']):5d} {'':5} {'':8} "
        f"{percent(weighted['clocked']):>7} {percent(weighted['changed']):>8} {weighted['toggles']:7.3f} "
        f"{percent(weighted['loaded_before']):>8} {percent(weighted['changed_before']):>8} "
        f"{weighted['toggles_before']:7.3f}")

    out = [
        "Gated banks of release 2.1 on the workload, against the same registers in release 2.0 (RTL)",
        "",
        "The window runs from the first clock edge after power-up at which the core's synchronized",
        "reset (rst) is low, through the last edge before the bench finishes. A pass runs from the",
        "first cycle in which capture's reading is set through the cycle in which pass_done is set.",
        "",
        f"{'release':8} {'first edge':>10} {'cycles':>8} {'in reset':>9} {'passes':>7} {'in passes':>10} {'outside':>8}",
    ]
    for release in RELEASES:
        window = windows[release]
        out.append(f"{release:8} {window['first_edge']:10d} {window['cycles']:8d} {window['reset']:9d} "
                   f"{window['passes']:7d} {window['pass']:10d} {window['cycles'] - window['pass']:8d}")
    out += [
        "",
        "clocked: cycles in which the gate's enable is set in 2.1, and their share of the window.",
        "loads: share of cycles in which the registers' load condition is set in 2.0. changes: share",
        "of cycles in which any of the bank's registers changes (monitor). toggles: toggles per bit",
        "and cycle (SAIF).",
        "",
    ] + table + [
        "",
        "flops: flops on the gate's output in release 2.1's synthesized netlist. bits: register bits",
        f"in the RTL. A row over the slices (TAPS = {taps}) adds their flops and averages the rest; a *",
        "marks a figure that differs between the copies. The gated clocks' rising edges in the SAIF",
        f"match the enable counts within {edge_error} edges.",
    ]
    arguments.out.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="write the workload monitor of one release")
    monitor.add_argument("--release", choices=RELEASES, required=True)
    monitor.add_argument("--top", required=True, help="the release's top-level RTL, for TAPS")
    monitor.add_argument("out")
    table = commands.add_parser("report", help="the bank table from both releases' runs")
    table.add_argument("--top", required=True)
    table.add_argument("--monitor", nargs=2, required=True, help="run logs of release 2.0 and 2.1")
    table.add_argument("--saif", nargs=2, required=True, help="SAIF files of release 2.0 and 2.1")
    table.add_argument("--scope", default="bank_monitor/bench/dut")
    table.add_argument("--netlist", required=True, help="release 2.1's synthesized netlist")
    table.add_argument("--out", type=argparse.FileType("w"), default=sys.stdout)
    arguments = parser.parse_args()
    if arguments.command == "monitor":
        write_monitor(arguments.release, taps_of(arguments.top), arguments.out)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
