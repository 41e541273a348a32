#!/usr/bin/env python3
"""Plants a fault in a copy of the sources by replacing exactly one occurrence of a text.

    plant_fault.py FILE OLD NEW
"""
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("plant_fault: usage: plant_fault.py FILE OLD NEW")
path, old, new = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
count = text.count(old)
if count != 1:
    sys.exit(f"plant_fault: {path}: {count} occurrences of {old!r}, expected 1")
path.write_text(text.replace(old, new))
print(f"plant_fault: {path.name}: {old!r} -> {new!r}")
