#!/usr/bin/env python3
# Abstract with one supply strap on the other net

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: lef_swapped_strap.py LEF OUT STRAP_CENTRE_X")
source, target, centre = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(source) as stream:
    text = stream.read()

# Take the strap centred at the given x out of its pin and add it to the other
pins = {}
for net in ("VDD", "VSS"):
    found = re.search(rf"^  PIN {net}\n.*?^  END {net}\n", text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"lef_swapped_strap: {source} has no pin {net}")
    pins[net] = found
for net, other in (("VDD", "VSS"), ("VSS", "VDD")):
    for shape in re.finditer(r"^\s*RECT\s+(\S+) \S+ (\S+) \S+ ;\n", pins[net].group(0), re.MULTILINE):
        if abs((float(shape.group(1)) + float(shape.group(2))) / 2 - centre) < 0.001:
            source_pin = pins[net].group(0).replace(shape.group(0), "", 1)
            target_pin = pins[other].group(0).replace("      LAYER M9 ;\n", "      LAYER M9 ;\n" + shape.group(0), 1)
            text = text.replace(pins[net].group(0), source_pin).replace(pins[other].group(0), target_pin)
            with open(target, "w") as out:
                out.write(text)
            print(f"lef_swapped_strap: {net} strap at {centre} moved to {other} in {target}")
            sys.exit(0)
sys.exit(f"lef_swapped_strap: no strap centred at {centre} in {source}")
