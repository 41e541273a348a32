#!/usr/bin/env python3
"""The metal patch's guard on free spare inputs, fed planted spares and release 1.1's own."""
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "eco"))
from spares import check_free_inputs


def wiring(name, pins):
    return [f"pin_move {{{name}}} {pin} {{metal_net_{pin}}}" for pin in pins]


def refusal(name, kind, inputs, commands):
    """The guard's message, or None where it lets the spare pass."""
    try:
        check_free_inputs(name, kind, inputs, commands)
    except SystemExit as stop:
        return str(stop.code)
    return None


# The planted case: the select is an inverter's output, and the only free spare near it is a
# NAND2. Its A takes the inverter's input, so B stays on the tie-low and the copy is a constant 1.
cases = [
    ("inverter copy on a NAND2, B free", "spare_3_4", "NAND2", {"A", "B"}, wiring("spare_3_4", ["A", "Y"]),
     "eco: spare_3_4: free inputs ['B'] of a NAND2 would need 1 from a spare inverter"),
    ("OAI22 with the B pair free", "spare_3_11", "OAI22", {"A1", "A2", "B1", "B2"},
     wiring("spare_3_11", ["A1", "A2", "Y"]),
     "eco: spare_3_11: free inputs ['B1', 'B2'] of a OAI22 would need 1 from a spare inverter"),
    ("AOI22 with B2 alone free", "spare_3_10", "AOI22", {"A1", "A2", "B1", "B2"},
     wiring("spare_3_10", ["A1", "A2", "B1", "Y"]),
     "eco: spare_3_10: free inputs ['B2'] of a AOI22 would need 1 from a spare inverter"),
    ("XOR2 with B free, a buffer", "spare_3_0", "XOR2", {"A", "B"}, wiring("spare_3_0", ["A", "Y"]), None),
    ("NOR2 with B free, an inverter", "spare_3_6", "NOR2", {"A", "B"}, wiring("spare_3_6", ["A", "Y"]), None),
    ("AOI22 with the B pair free", "spare_3_10", "AOI22", {"A1", "A2", "B1", "B2"},
     wiring("spare_3_10", ["A1", "A2", "Y"]), None),
]

# Release 1.1's patch as committed: every input of its three spares is wired
patch = [line.strip() for line in open(os.path.join(ROOT, "eco", "metal_patch.tcl"))]
for name, kind in (("spare_14_4", "NAND2"), ("spare_14_3", "XNOR2"), ("spare_16_3", "XNOR2")):
    if not any(re.match(rf"pin_move \{{{name}\}} ", line) for line in patch):
        sys.exit(f"metal_guard: eco/metal_patch.tcl no longer wires {name}")
    cases.append((f"release 1.1, {name}", name, kind, {"A", "B"}, patch, None))

passed = failed = 0
for title, name, kind, inputs, commands, expected in cases:
    seen = refusal(name, kind, inputs, commands)
    if seen == expected:
        passed += 1
        print(f"ok    {title}: {'refused' if seen else 'passed'}")
    else:
        failed += 1
        print(f"FAIL  {title}: expected {expected or 'no refusal'}, got {seen or 'no refusal'}")
print(f"metal guard: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
