"""Bit-parallel logic simulation of flat cell netlists, from the cells' Liberty functions."""
import gzip
import re

from netlists import fail, is_storage


def read_functions(libraries):
    """Output functions of each combinational cell, as Python expressions over its input pins."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    """Liberty's ! ' * & + | ^ and juxtaposition, as bitwise Python over integers and MASK."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced Liberty function: {function}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        fail(f"unparsed Liberty function: {function}")
    return expression


class Netlist:
    """A flat netlist whose nets take integer words, one bit a pattern."""

    def __init__(self, ports, instances, outputs, functions):
        self.ports = ports
        self.instances = instances
        self.outputs = outputs
        self.compiled = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if not is_storage(master) and not master.startswith("TIE"):
                cell = functions.get(master)
                if cell is None:
                    fail(f"no Liberty function for {master}")
                for pin in outputs[master]:
                    if pin in connections:
                        if pin not in cell:
                            fail(f"no Liberty function for {master}/{pin}")
                        self.compiled[(master, pin)] = compile(cell[pin], master, "eval")
        self.order = self._order()

    def _order(self):
        """Combinational instances in an order that evaluates every input first."""
        order = []
        state = {}
        for start in self.instances:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                master, connections = self.instances[name]
                if is_storage(master) or master.startswith("TIE"):
                    state[name] = 2
                    continue
                state[name] = 1
                stack.append((name, True))
                for pin, net in connections.items():
                    if pin in self.outputs[master]:
                        continue
                    driver = self.drivers.get(net)
                    if driver and not state.get(driver[0]):
                        stack.append((driver[0], False))
                    elif driver and state.get(driver[0]) == 1:
                        fail(f"combinational loop through {driver[0]}")
        return order

    def evaluate(self, sources, mask, forced=None):
        """Values of every net, from SOURCES (storage and macro outputs, input ports, ties).
        FORCED holds nets whose value is given whatever drives them."""
        values = dict(sources)
        forced = forced or {}
        values.update(forced)
        scope = {"MASK": mask}
        for name in self.order:
            master, connections = self.instances[name]
            pins = {pin: values.get(net, 0) for pin, net in connections.items()
                    if pin not in self.outputs[master]}
            scope["v"] = pins
            for pin in self.outputs[master]:
                net = connections.get(pin)
                if net is None or net in forced:
                    continue
                values[net] = eval(self.compiled[(master, pin)], scope)
        return values

    def cone(self, net, stop=None):
        """Combinational instances in the fan-in of NET."""
        found = set()
        stack = [net]
        while stack:
            driver = self.drivers.get(stack.pop())
            if not driver or driver[0] in found:
                continue
            master, connections = self.instances[driver[0]]
            if is_storage(master) or master.startswith("TIE"):
                continue
            found.add(driver[0])
            for pin, input_net in connections.items():
                if pin not in self.outputs[master]:
                    stack.append(input_net)
        return found
