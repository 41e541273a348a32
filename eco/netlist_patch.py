#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from the compare points that differ.

From each such point the frozen layout's fan-in and the new synthesis's are walked side by side.
Where the two cells match in kind, the walk goes on into their inputs; where they part, the
frozen net takes a copy of the new logic. A frozen net is driven anew only if every pin that it
reaches wants the same new function; otherwise just those pins move to the copy. New registers
come with their cones, and frozen logic left without a load goes. The patch is a list of plain
commands that flow/eco_netlist.tcl applies to the database.
"""
import argparse
import re
import sys

from netlists import fail, index_nets, is_storage, read_netlist, read_outputs

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="netlist of the frozen layout, without fill and taps")
parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
parser.add_argument("--points", required=True, help="compare points that differ, one a line")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

outputs = read_outputs(args.lef)
frozen_ports, frozen = read_netlist(args.frozen)
new_ports, new = read_netlist(args.new)
new_drivers, _ = index_nets(new, outputs)
frozen_drivers, frozen_loads = index_nets(frozen, outputs)

# Compare points: a register's data pin (NAME:data), a macro pin (INSTANCE.PIN) or an output port
registers_new = [name for name, (master, _) in new.items() if re.match(r"(DFF|SDF)", master)]
added_registers = sorted(name for name in registers_new if name not in frozen)
removed_registers = sorted(name for name, (master, _) in frozen.items()
                           if re.match(r"(DFF|SDF)", master) and name not in new)
if removed_registers:
    fail(f"registers of the frozen design are gone from the new one, such as {removed_registers[0]}")

endpoints = []
for line in open(args.points):
    point = line.strip()
    if not point or point.startswith("#"):
        continue
    if point.endswith(":data"):
        endpoints.append(("register", point[:-len(":data")], "D"))
    elif point in new_ports and new_ports[point] == "output":
        endpoints.append(("port", point, None))
    else:
        instance, _, pin = point.rpartition(".")
        if instance not in new or instance not in frozen:
            fail(f"compare point {point} names no instance of both netlists")
        endpoints.append(("pin", instance, pin))
for register in added_registers:
    if ("register", register, "D") not in endpoints:
        fail(f"new register {register} is not among the compare points that differ")


sys.setrecursionlimit(200000)


def family(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$", "", master)


def is_buffer(master):
    return family(master) == "BUF"


def root(net, drivers, instances):
    """The net above any chain of buffers."""
    while net in drivers:
        instance, _ = drivers[net]
        master, connections = instances[instance]
        if not is_buffer(master):
            break
        net = connections["A"]
    return net


def frozen_root(net):
    return root(net, frozen_drivers, frozen)


def new_root(net):
    return root(net, new_drivers, new)


def leaf(net, drivers, instances, ports):
    """What a net is, if it comes from a port, a register or a macro; None for logic."""
    if net in ports or net not in drivers:
        return ("port", net)
    instance, pin = drivers[net]
    if is_storage(instances[instance][0]):
        return ("cell", instance, pin)
    return None


equal_memo = {}


def equal(frozen_net, new_net):
    """Structural equality of a frozen root net and a new root net."""
    key = (frozen_net, new_net)
    if key in equal_memo:
        return equal_memo[key]
    frozen_leaf = leaf(frozen_net, frozen_drivers, frozen, frozen_ports)
    new_leaf = leaf(new_net, new_drivers, new, new_ports)
    if frozen_leaf or new_leaf:
        result = frozen_leaf == new_leaf and (new_leaf[0] == "port" or new_leaf[1] not in added_registers)
    else:
        frozen_cell, frozen_pin = frozen_drivers[frozen_net]
        new_cell, new_pin = new_drivers[new_net]
        frozen_master, frozen_pins = frozen[frozen_cell]
        new_master, new_pins = new[new_cell]
        result = family(frozen_master) == family(new_master) and frozen_pin == new_pin
        if result:
            for pin, net in new_pins.items():
                if pin in outputs[new_master]:
                    continue
                if pin not in frozen_pins or not equal(frozen_root(frozen_pins[pin]), new_root(net)):
                    result = False
                    break
    equal_memo[key] = result
    return result


def tree_loads(net):
    """Pins that a frozen net reaches through buffers, output ports as ("port", NAME)."""
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if frozen_ports.get(current) == "output":
            found.add(("port", current))
        for instance, pin in frozen_loads.get(current, []):
            master, connections = frozen[instance]
            if is_buffer(master):
                stack.append(connections["Y"])
            else:
                found.add((instance, pin))
    return found


# Pass 1: what each frozen root net is asked to become, walking down from the compare points
demands = {}      # frozen root net -> {pin: (new net, parent root or None)}
action = {}       # frozen root net -> "descend" or "replace"
children = {}     # frozen root net -> child roots that its descent asked for


def ask(pin, frozen_net, new_net, parent):
    frozen_net = frozen_root(frozen_net)
    new_net = new_root(new_net)
    if equal(frozen_net, new_net):
        return
    demands.setdefault(frozen_net, {})[pin] = (new_net, parent)
    if parent is not None:
        children.setdefault(parent, set()).add(frozen_net)
    if frozen_net in action:
        return
    frozen_leaf = leaf(frozen_net, frozen_drivers, frozen, frozen_ports)
    new_leaf = leaf(new_net, new_drivers, new, new_ports)
    if frozen_leaf or new_leaf:
        action[frozen_net] = "replace"
        return
    frozen_cell, frozen_pin = frozen_drivers[frozen_net]
    new_cell, new_pin = new_drivers[new_net]
    frozen_master, frozen_pins = frozen[frozen_cell]
    new_master, new_pins = new[new_cell]
    if family(frozen_master) != family(new_master) or frozen_pin != new_pin or \
            any(pin not in frozen_pins for pin in new_pins if pin not in outputs[new_master]):
        action[frozen_net] = "replace"
        return
    action[frozen_net] = "descend"
    for input_pin, net in new_pins.items():
        if input_pin not in outputs[new_master]:
            ask((frozen_cell, input_pin), frozen_pins[input_pin], net, frozen_net)


def endpoint_new_net(kind, name, pin):
    if kind == "port":
        return name
    return new[name][1][pin]


for kind, name, pin in endpoints:
    if name in added_registers:
        continue
    if kind == "port":
        driver = frozen_drivers.get(name)
        if driver is None:
            fail(f"output port {name} has no driver in the frozen layout")
        ask(("port", name), name, name, None)
    else:
        ask((name, pin), frozen[name][1][pin], endpoint_new_net(kind, name, pin), None)

# Pass 2: decide from the compare points down. A root is driven anew when every pin that it
# reaches asks for the same function; otherwise only the asking pins move.
order = []
pending = {net: 0 for net in demands}
for parent, nets in children.items():
    for net in nets:
        pending[net] += 1
ready = sorted(net for net, count in pending.items() if count == 0)
while ready:
    net = ready.pop()
    order.append(net)
    for child in sorted(children.get(net, ())):
        pending[child] -= 1
        if pending[child] == 0:
            ready.append(child)
if len(order) != len(demands):
    fail("the walk from the compare points has a loop")

def decide(dying):
    """Decisions for every asked root, given the cells whose outputs are being driven anew."""
    decision = {}
    moved_pins = {}   # frozen pin -> new net that it moves to
    redriven = {}     # new net -> frozen roots that copies of its driver drive
    merged = {}       # frozen root -> new register, macro or port net that takes its pins
    for net in order:
        valid = {pin: want for pin, want in demands[net].items()
                 if want[1] is None or decision.get(want[1]) == "descend"}
        if not valid:
            decision[net] = "none"
            continue
        wanted = {want[0] for want in valid.values()}
        loads = {load for load in tree_loads(net) if load[0] not in dying}
        if len(wanted) == 1 and loads <= set(valid) and not leaf(net, frozen_drivers, frozen, frozen_ports):
            new_net = next(iter(wanted))
            decision[net] = action[net]
            if action[net] == "replace":
                if leaf(new_net, new_drivers, new, new_ports):
                    merged[net] = new_net
                else:
                    redriven.setdefault(new_net, []).append(net)
        else:
            decision[net] = "pins"
            for pin, want in valid.items():
                moved_pins[pin] = want[0]
    return decision, moved_pins, redriven, merged


# A cell whose output is driven anew dies, so its input pins need not ask for anything; the
# decisions are taken again until they hold
dying = set()
for _ in range(10):
    decision, moved_pins, redriven, merged = decide(dying)
    now_dying = {frozen_drivers[net][0] for net, choice in decision.items() if choice == "replace"}
    if now_dying == dying:
        break
    dying = now_dying
else:
    fail("the decisions did not settle")


# Copies of new logic
def frozen_port_net(port):
    # An input port enters through its buffer; the logic hangs on the buffer's output. Hold
    # repair may have put a buffer of its own there in place of the port buffer.
    buffers = sorted(instance for instance, _ in frozen_loads.get(port, []) if is_buffer(frozen[instance][0]))
    for prefix in ("input", "hold"):
        for instance in buffers:
            if instance.startswith(prefix):
                return frozen[instance][1]["Y"]
    return port


copied = {}       # new cell -> its copy's name
added_nets = set()
cell_commands = []
pin_commands = []


def copy_net(new_net):
    """Name of the patched net for a net that a copied cell drives."""
    if new_net in redriven:
        return redriven[new_net][0]
    added_nets.add(args.prefix + new_net)
    return args.prefix + new_net


def patched(new_net):
    """The net of the patched design that carries a net of the new synthesis."""
    new_net = new_root(new_net)
    found = leaf(new_net, new_drivers, new, new_ports)
    if found and found[0] == "port" and new_ports.get(new_net) == "output" and new_net in new_drivers:
        # New logic that reads an output port's own net reads a copy of the port's driver,
        # and the port keeps its driver
        found = None
    if found and found[0] == "port":
        if new_ports.get(new_net) != "input":
            fail(f"a copy reaches the output port {new_net}")
        return frozen_port_net(new_net)
    if found and found[1] in added_registers:
        added_nets.add(args.prefix + new_net)
        return args.prefix + new_net
    if found:
        instance, pin = found[1], found[2]
        if pin not in frozen[instance][1]:
            fail(f"frozen {instance} has no net on pin {pin}")
        return frozen[instance][1][pin]
    instance, _ = new_drivers[new_net]
    if instance not in copied:
        master, connections = new[instance]
        name = args.prefix + instance
        copied[instance] = name
        cell_commands.append(f"cell_add {{{name}}} {master}")
        for pin, net in sorted(connections.items()):
            if pin in outputs[master]:
                pin_commands.append(f"pin_connect {{{name}}} {pin} {{{copy_net(net)}}}")
            else:
                pin_commands.append(f"pin_connect {{{name}}} {pin} {{{patched(net)}}}")
    return copy_net(new_net)


reconnections = []
disconnections = []
removed_loads = set()
cut_outputs = set()

# Frozen roots driven anew: the old driver lets go, and a copy drives the net. Where the frozen
# design holds several nets of one new function, as repair's parallel inverters, each gets a copy.
for new_net, frozen_nets in sorted(redriven.items()):
    for frozen_net in frozen_nets:
        frozen_cell, frozen_pin = frozen_drivers[frozen_net]
        disconnections.append(f"pin_release {{{frozen_cell}}} {frozen_pin}")
        cut_outputs.add((frozen_cell, frozen_pin))
    patched(new_net)
    instance, output_pin = new_drivers[new_net]
    master, connections = new[instance]
    for index, frozen_net in enumerate(frozen_nets[1:], 1):
        name = f"{args.prefix}{instance}_{index}"
        cell_commands.append(f"cell_add {{{name}}} {master}")
        copied[f"{instance}_{index}"] = name
        for pin, net in sorted(connections.items()):
            if pin == output_pin:
                pin_commands.append(f"pin_connect {{{name}}} {pin} {{{frozen_net}}}")
            elif pin not in outputs[master]:
                pin_commands.append(f"pin_connect {{{name}}} {pin} {{{patched(net)}}}")

# Frozen roots that become a register's, a macro's or a port's net: their pins move there
for frozen_net, new_net in sorted(merged.items()):
    target = patched(new_net)
    for instance, pin in frozen_loads.get(frozen_net, []):
        reconnections.append(f"pin_move {{{instance}}} {pin} {{{target}}}")
        removed_loads.add((instance, pin))
    if frozen_ports.get(frozen_net) == "output":
        fail(f"frozen root {frozen_net} is an output port and cannot be merged")

# Pins that move to a copy
for pin, new_net in sorted(moved_pins.items()):
    target = patched(new_net)
    if pin[0] == "port":
        instance, _ = frozen_drivers[pin[1]]
        master, connections = frozen[instance]
        if not is_buffer(master):
            fail(f"output port {pin[1]} is driven by {instance} ({master}), not a port buffer")
        reconnections.append(f"pin_move {{{instance}}} A {{{target}}}")
        removed_loads.add((instance, "A"))
    else:
        reconnections.append(f"pin_move {{{pin[0]}}} {pin[1]} {{{target}}}")
        removed_loads.add(pin)

# New registers with their cones, on the clock net of a frozen register of the same clock
clock_reference = {}
for name, (master, connections) in new.items():
    if name in frozen and "CLK" in connections and re.match(r"(DFF|SDF)", master):
        clock_reference.setdefault(connections["CLK"], name)
for register in added_registers:
    master, connections = new[register]
    cell_commands.append(f"cell_add {{{register}}} {master}")
    for pin, net in sorted(connections.items()):
        if pin == "CLK":
            reference = clock_reference.get(net)
            if reference is None:
                fail(f"no frozen register shares the clock of {register}")
            target = frozen[reference][1]["CLK"]
        elif pin in outputs[master]:
            target = args.prefix + net
            added_nets.add(target)
        else:
            target = patched(net)
        pin_commands.append(f"pin_connect {{{register}}} {pin} {{{target}}}")

# Dead logic: frozen cells none of whose outputs reaches a live load. Frozen nets that the added
# cells read stay live, such as an input port's buffer whose frozen loads all go.
removed = set()
new_reads = {re.search(r"\{([^}]*)\}$", line).group(1) for line in pin_commands + reconnections} - added_nets


def live(net):
    if frozen_ports.get(net) == "output" or net in new_reads:
        return True
    return any(load not in removed_loads and load[0] not in removed for load in frozen_loads.get(net, []))


def dead(instance):
    master, connections = frozen[instance]
    if is_storage(master) or instance.startswith("spare_") or instance in removed:
        return False
    for pin in outputs[master]:
        if pin in connections and (instance, pin) not in cut_outputs and live(connections[pin]):
            return False
    return True


work = [cell for cell, _ in cut_outputs]
for instance, pin in removed_loads:
    net = frozen[instance][1].get(pin)
    if net in frozen_drivers:
        work.append(frozen_drivers[net][0])
while work:
    instance = work.pop()
    if instance not in frozen or not dead(instance):
        continue
    removed.add(instance)
    master, connections = frozen[instance]
    for pin, net in connections.items():
        if pin not in outputs[master] and net in frozen_drivers:
            work.append(frozen_drivers[net][0])

counts = {kind: sum(1 for value in decision.values() if value == kind) for kind in ("descend", "replace", "pins")}
with open(args.out, "w") as patch:
    patch.write("# Generated by eco/netlist_patch.py: the ECO's netlist patch, applied by flow/eco_netlist.tcl\n")
    patch.write(f"# {len(endpoints)} compare points differ; frozen nets followed {counts['descend']}, driven anew "
                f"{counts['replace']}, pins moved off {counts['pins']}\n")
    patch.write(f"# {len(copied)} cells and {len(added_registers)} registers added, {len(removed)} cells removed, "
                f"{len(reconnections) + len(disconnections)} pins reconnected\n")
    for title, lines in (("Cells added", cell_commands),
                         ("Nets added", [f"net_add {{{net}}}" for net in sorted(added_nets)]),
                         ("Frozen drivers that let go of their nets", disconnections),
                         ("Pins of the added cells", pin_commands),
                         ("Frozen pins moved to new nets", reconnections),
                         ("Frozen cells left without a load", [f"cell_remove {{{name}}}" for name in sorted(removed)])):
        patch.write(f"\n# {title}\n")
        if lines:
            patch.write("\n".join(lines) + "\n")
print(f"netlist_patch: {len(endpoints)} points; nets followed {counts['descend']}, driven anew {counts['replace']}, "
      f"pins moved off {counts['pins']}; {len(copied)} cells and {len(added_registers)} registers added, "
      f"{len(removed)} removed, {len(reconnections) + len(disconnections)} pins reconnected")
