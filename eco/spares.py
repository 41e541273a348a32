"""Spare cells of a released layout, as a metal change wires them."""
from netlists import fail


def check_free_inputs(name, kind, inputs, commands):
    """Stop where a used spare keeps an input on the group's tie-low at its controlling value.

    A free input stays on the tie-low. That is its non-controlling value for XOR2, XNOR2 and
    NOR2, and for a whole unused pair of an AOI22; anywhere else a free input would need 1 from
    a spare inverter, which the patch does not wire.
    """
    moved = {line.split()[2] for line in commands if line.startswith(f"pin_move {{{name}}}")}
    free = set(inputs) - moved
    if kind == "AOI22":
        free -= {pin for pair in (("A1", "A2"), ("B1", "B2")) if set(pair) <= free for pin in pair}
    if free and kind not in ("XOR2", "XNOR2", "NOR2"):
        fail(f"{name}: free inputs {sorted(free)} of a {kind} would need 1 from a spare inverter")
