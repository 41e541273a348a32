#!/usr/bin/env python3
"""Applies one mutant by hand to a copy of a source file.

    mutate.py FILE invert REGISTER BIT     the register's output bit inverted, as at its Q pin
    mutate.py FILE replace OLD NEW         one exact text, found exactly once, replaced
"""
import re
import sys

path, kind = sys.argv[1:3]
text = open(path).read()

if kind == "invert":
    register, bit = sys.argv[3], int(sys.argv[4])
    declaration = re.compile(rf"^(\s*)reg(\s*\[(\d+):0\])?\s+{re.escape(register)};$", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        sys.exit(f"mutate: {len(found)} declarations of {register} in {path}")
    indent, vector, high = found[0]
    width = int(high) + 1 if high else 1
    if bit >= width:
        sys.exit(f"mutate: {register} has no bit {bit}")
    # The stored value keeps its own name, and every reader sees it with the bit inverted
    text = declaration.sub(
        f"{indent}reg{vector} {register}_q;\n"
        f"{indent}wire{vector} {register} = {register}_q ^ {width}'d{1 << bit};", text)
    assignment = re.compile(rf"\b{re.escape(register)}(\s*<=)")
    first = assignment.search(text)
    if not first:
        sys.exit(f"mutate: no assignment to {register} in {path}")
    text, count = assignment.subn(rf"{register}_q\1", text)

    # Where no branch assigns it, the register keeps what its readers see, as a flop whose output
    # is inverted feeds the inverted value back through its hold path
    block = text.rfind("always @(", 0, first.start())
    opening = re.compile(r"\bbegin\b").search(text, block)
    if block < 0 or not opening or opening.start() > first.start():
        sys.exit(f"mutate: no clocked block around the first assignment to {register}")
    text = text[:opening.end()] + f"\n        {register}_q <= {register};" + text[opening.end():]
    print(f"mutate: {register}[{bit}] inverted at its output, {count} assignments renamed")
elif kind == "replace":
    old, new = (argument.replace("\\n", "\n") for argument in sys.argv[3:5])
    if text.count(old) != 1:
        sys.exit(f"mutate: '{old}' found {text.count(old)} times in {path}")
    text = text.replace(old, new)
    print(f"mutate: one text replaced in {path}")
else:
    sys.exit(f"mutate: unknown kind {kind}")
open(path, "w").write(text)
