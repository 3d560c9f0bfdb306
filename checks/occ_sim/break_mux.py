#!/usr/bin/env python3
"""Copy a netlist with the A2 and B2 pins of one controller's mode mux swapped, so that the mux picks the
scan clock where it should pick the link clock and the other way round."""
import re
import sys

source, target, instance = sys.argv[1:4]
text = open(source).read()
name = re.escape(instance + ".mode_mux.mux")
cells = list(re.finditer(r"^\s*\w+\s+\\" + name + r"\s+\((.*?)\);", text, re.M | re.S))
if len(cells) != 1:
    sys.exit(f"{len(cells)} cells named {instance}.mode_mux.mux in {source}")

cell = cells[0]
pins = cell.group(1)
a2 = re.search(r"\.A2\((.*?)\)\s*(?=,|$)", pins, re.S)
b2 = re.search(r"\.B2\((.*?)\)\s*(?=,|$)", pins, re.S)
if a2 is None or b2 is None:
    sys.exit(f"{instance}.mode_mux.mux has no A2 or B2 pin")

swapped = pins[:a2.start(1)] + b2.group(1) + pins[a2.end(1):b2.start(1)] + a2.group(1) + pins[b2.end(1):] \
    if a2.start() < b2.start() else None
if swapped is None:
    sys.exit(f"{instance}.mode_mux.mux lists B2 ahead of A2")
start, end = cell.span(1)
open(target, "w").write(text[:start] + swapped + text[end:])
print(f"{instance}.mode_mux.mux: A2 {a2.group(1).strip()} and B2 {b2.group(1).strip()} swapped")
