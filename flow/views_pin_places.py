#!/usr/bin/env python3
# Abstract pins against the held pin places

import csv
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_pin_places.py LEF PIN_PLACES")
lef_file, places_file = sys.argv[1:]


def fail(text):
    print(f"views_pin_places: FAIL {text}")
    sys.exit(1)


# Read the signal pins of the abstract, each as direction and shapes in
# database units
with open(lef_file) as stream:
    text = stream.read()
units = re.search(r"DATABASE MICRONS (\d+)", text)
if not units:
    fail(f"{lef_file} has no database units")
units = int(units.group(1))
abstract = {}
for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
    name, body = block.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    direction = re.search(r"DIRECTION (\w+)", body)
    shapes = []
    layer = None
    for keyword, values in re.findall(r"\b(LAYER|RECT)\s+([^;]*);", body):
        if keyword == "LAYER":
            layer = values.split()[0]
        else:
            box = tuple(round(float(value) * units) for value in values.split()[:4])
            shapes.append((layer,) + box)
    abstract[name] = (direction.group(1).lower() if direction else "none", sorted(shapes))
if not abstract:
    fail(f"{lef_file} has no signal pins")
print(f"views_pin_places: {len(abstract)} signal pins in {lef_file}")

# Read the held places, skipping the header's comment lines
with open(places_file) as stream:
    rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
held = {}
for row in rows:
    box = tuple(round(float(row[key]) * units) for key in ("x_low", "y_low", "x_high", "y_high"))
    held[row["pin"]] = (row["direction"], [(row["layer"],) + box])
print(f"views_pin_places: {len(held)} pins in {places_file}")


def describe(pin):
    direction, shapes = pin
    return direction + " " + " ".join(
        f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})" for layer, x0, y0, x1, y1 in shapes)


# Compare pin by pin
faults = 0
for name in sorted(set(abstract) | set(held)):
    if name not in held:
        print(f"views_pin_places: added {name}: {describe(abstract[name])}")
        faults += 1
    elif name not in abstract:
        print(f"views_pin_places: removed {name}: {describe(held[name])}")
        faults += 1
    elif abstract[name] != held[name]:
        print(f"views_pin_places: moved {name}: {describe(abstract[name])}, held at {describe(held[name])}")
        faults += 1

if faults:
    print(f"views_pin_places: FAIL, {faults} of {len(held)} pins differ from {places_file}")
    sys.exit(1)
print(f"views_pin_places: pass, all {len(held)} pins match {places_file} in name, direction, layer and shape")
