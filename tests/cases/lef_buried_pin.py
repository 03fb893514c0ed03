#!/usr/bin/env python3
# Abstract with one pin moved under the obstructions

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: lef_buried_pin.py LEF OUT PIN")
source, target, pin = sys.argv[1:]

# Move the pin 2 um into the block, away from the edge that it lies on
DEPTH = 2.0

with open(source) as stream:
    text = stream.read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
if not size or not block:
    sys.exit(f"lef_buried_pin: {source} has no size or no pin {pin}")
width, height = float(size.group(1)), float(size.group(2))
shape = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
x_low, y_low, x_high, y_high = (float(value) for value in shape.groups())
gaps = {"bottom": y_low, "top": height - y_high, "left": x_low, "right": width - x_high}
step = {"bottom": (0, DEPTH), "top": (0, -DEPTH), "left": (DEPTH, 0), "right": (-DEPTH, 0)}[min(gaps, key=gaps.get)]
moved = f"RECT  {x_low + step[0]:g} {y_low + step[1]:g} {x_high + step[0]:g} {y_high + step[1]:g} ;"
body = block.group(1).replace(shape.group(0), moved, 1)
with open(target, "w") as out:
    out.write(text[:block.start(1)] + body + text[block.end(1):])
print(f"lef_buried_pin: {pin} moved {DEPTH} um inward in {target}")
