"""Flat structural netlists of synthesis and layout, for the ECO scripts."""
import re
import sys


def fail(message):
    sys.exit(f"eco: {message}")


def read_outputs(lefs):
    """Output pins of each cell and macro, from the LEFs."""
    outputs = {}
    for lef in lefs:
        macro = None
        pin = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Ports, and instances with their pin connections, of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if head in ("wire", "inout", "assign"):
            if head == "assign":
                fail(f"assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\")
        instances[name] = (master, connections)
    return ports, instances


def index_nets(instances, outputs):
    """Driver and loads of each net."""
    drivers = {}
    loads = {}
    for name, (master, connections) in instances.items():
        if master not in outputs:
            fail(f"no LEF gives the pins of {master}")
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def is_storage(master):
    return bool(re.match(r"(DFF|SDF|DLL|DHL|ICG|fakeram)", master))
