#!/usr/bin/env python3
# Pin order from the final DEF

import argparse
import csv
import re
import sys

EDGES = ("bottom", "right", "top", "left")


def fail(text):
    print(f"pin_order: FAIL {text}")
    sys.exit(1)


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_pins(path):
    # Read the header and the PINS section, which come before the nets
    units = None
    die = None
    entries = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                entries = []
            elif line.startswith("END PINS"):
                break
            elif entries is not None:
                entries.append(line)
    if units is None or die is None or entries is None:
        fail(f"{path} has no units, die area or PINS section")
    die = [min(die[0::2]) / units, min(die[1::2]) / units, max(die[0::2]) / units, max(die[1::2]) / units]

    pins = []
    for entry in "".join(entries).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            fail(f"pin {name.group(1)} has no direction, shape or place")

        # Take the centre of the pin shape, turned by the pin's orientation
        x_low, y_low, x_high, y_high = (float(value) for value in layer.groups()[1:])
        x, y = transform((x_low + x_high) / 2, (y_low + y_high) / 2, place.group(3))
        x = (x + float(place.group(1))) / units
        y = (y + float(place.group(2))) / units

        # Assign the nearest die edge
        distances = {"left": x - die[0], "bottom": y - die[1], "right": die[2] - x, "top": die[3] - y}
        edge = min(EDGES, key=lambda side: distances[side])
        pins.append({"port": name.group(1), "direction": direction.group(1).lower(),
                     "edge": edge, "layer": layer.group(1), "x": x, "y": y})
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("csv_file", help="pin order to write")
    args = parser.parse_args()

    print(f"pin_order: reading {args.def_file}")
    try:
        pins = read_pins(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    if not pins:
        fail(f"{args.def_file} has no signal pins")

    # Number the pins along each edge, bottom and top from west to east,
    # left and right from south to north
    rows = []
    for edge in EDGES:
        along = "x" if edge in ("bottom", "top") else "y"
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["port"]))
        for order, pin in enumerate(on_edge, 1):
            rows.append([pin["port"], pin["direction"], edge, pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}", order])
        print(f"pin_order: {edge} {len(on_edge)} pins")

    with open(args.csv_file, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um", "order"])
        writer.writerows(rows)
    print(f"pin_order: wrote {len(rows)} pins to {args.csv_file}")


if __name__ == "__main__":
    main()
