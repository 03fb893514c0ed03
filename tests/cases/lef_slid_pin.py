#!/usr/bin/env python3
# Abstract with one pin slid along its edge

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: lef_slid_pin.py LEF OUT PIN DISTANCE")
source, target, pin, distance = sys.argv[1:]
distance = float(distance)

with open(source) as stream:
    text = stream.read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
if not size or not block:
    sys.exit(f"lef_slid_pin: {source} has no size or no pin {pin}")
width, height = float(size.group(1)), float(size.group(2))
shape = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
x_low, y_low, x_high, y_high = (float(value) for value in shape.groups())

# Slide along the edge, in x on the bottom and top and in y on the sides
gaps = {"bottom": y_low, "top": height - y_high, "left": x_low, "right": width - x_high}
edge = min(gaps, key=gaps.get)
step = (distance, 0) if edge in ("bottom", "top") else (0, distance)
moved = f"RECT  {x_low + step[0]:g} {y_low + step[1]:g} {x_high + step[0]:g} {y_high + step[1]:g} ;"
body = block.group(1).replace(shape.group(0), moved, 1)
with open(target, "w") as out:
    out.write(text[:block.start(1)] + body + text[block.end(1):])
print(f"lef_slid_pin: {pin} slid {distance:g} um along the {edge} edge in {target}")
