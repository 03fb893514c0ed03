#!/usr/bin/env python3
# Supply straps of the abstract under the bump map

import argparse
import csv
import re
import sys

# Width of a bump pad in um, from the integration notes
PAD_WIDTH = 16.0
TOLERANCE = 0.002


def fail(text):
    print(f"views_bumps: FAIL {text}")
    sys.exit(1)


def setting(text, name):
    found = re.search(rf"^set {name} (.+)$", text, re.MULTILINE)
    if not found:
        fail(f"flow/settings.tcl has no {name}")
    return [float(value) for value in re.findall(r"-?[0-9.]+", found.group(1))]


def read_supply_pins(path):
    # Collect the shapes of each supply pin by layer
    pins = {}
    name = None
    use = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name, use, layer = words[1], None, None
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and use in ("POWER", "GROUND"):
                if len(words) < 5 or layer is None:
                    fail(f"shape of {name} not understood: {line.strip()}")
                pins.setdefault(name, []).append((layer, [float(value) for value in words[1:5]]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_file", help="abstract of the block")
    parser.add_argument("bump_file", help="bump map")
    args = parser.parse_args()
    print(f"views_bumps: reading {args.lef_file} and {args.bump_file}")

    with open("flow/settings.tcl") as stream:
        settings = stream.read()
    offset = setting(settings, "strap_pair_offset")[0]
    width = setting(settings, "strap_m8_m9_width")[0]
    pitch = setting(settings, "bump_pitch")[0]
    origin_x, origin_y = setting(settings, "bump_origin")

    # Every supply shape must be an upright M9 strap of the grid's width
    try:
        pins = read_supply_pins(args.lef_file)
    except OSError as error:
        fail(f"cannot read {args.lef_file}: {error}")
    straps = {}
    for net in ("VDD", "VSS"):
        if net not in pins:
            fail(f"{args.lef_file} has no supply pin {net}")
        for layer, (x_low, y_low, x_high, y_high) in pins[net]:
            if layer != "M9":
                fail(f"{net} has a shape on {layer}, not on M9")
            if abs(x_high - x_low - width) > TOLERANCE or y_high - y_low < 10 * width:
                fail(f"{net} shape {x_low} {y_low} {x_high} {y_high} is no {width} um upright strap")
        straps[net] = sorted(rect for _, rect in pins[net])
        print(f"views_bumps: {net} has {len(straps[net])} M9 straps")

    # Read the bump map, which must be the checkerboard with VDD at the origin
    try:
        with open(args.bump_file) as stream:
            bumps = list(csv.DictReader(stream))
    except OSError as error:
        fail(f"cannot read {args.bump_file}: {error}")
    if not bumps or set(bumps[0]) != {"name", "net", "x", "y"}:
        fail(f"{args.bump_file} has no bumps with name, net, x and y")
    faults = []
    for bump in bumps:
        try:
            x, y = float(bump["x"]), float(bump["y"])
        except ValueError:
            fail(f"bump line not understood: {bump}")
        column, row = (x - origin_x) / pitch, (y - origin_y) / pitch
        if abs(column - round(column)) > 1e-6 or abs(row - round(row)) > 1e-6:
            faults.append(f"{bump['name']} at ({x}, {y}) is off the {pitch} um bump grid")
            continue
        expected = "VDD" if (round(column) + round(row)) % 2 == 0 else "VSS"
        if bump["net"] != expected:
            faults.append(f"{bump['name']} at ({x}, {y}) is {bump['net']}, and the checkerboard puts {expected} there")
            continue

        # The nearest strap of the bump's own net must lie on the pair's side
        # for that net, VDD below the centre and VSS above it, and run on
        # under the whole pad
        net = bump["net"]
        side = -1.0 if net == "VDD" else 1.0
        centres = [((x_low + x_high) / 2, x_low, x_high, y_low, y_high) for x_low, y_low, x_high, y_high in straps[net]]
        centre, x_low, x_high, y_low, y_high = min(centres, key=lambda strap: abs(strap[0] - x))
        if abs(centre - (x + side * offset)) > TOLERANCE:
            faults.append(f"{bump['name']} {net} at ({x}, {y}): the nearest {net} strap is centred at {centre:.3f}, "
                          f"not at {x + side * offset:.3f}")
            continue
        if y_low > y - PAD_WIDTH / 2 or y_high < y + PAD_WIDTH / 2:
            faults.append(f"{bump['name']} {net} at ({x}, {y}): the strap ends within the pad")
            continue
        covered = sum(1 for strap in centres if strap[1] >= x - PAD_WIDTH / 2 and strap[2] <= x + PAD_WIDTH / 2)
        if covered < 2:
            faults.append(f"{bump['name']} {net} at ({x}, {y}): the pad covers {covered} {net} straps")
            continue
        gap = x_low - x if side > 0 else x - x_high
        print(f"views_bumps: {bump['name']} {net} at ({x:g}, {y:g}): {net} strap {x_low:g} to {x_high:g}, "
              f"{gap:.2f} um {'right' if side > 0 else 'left'} of the centre, {covered} {net} straps under the pad")

    for fault in faults:
        print(f"views_bumps: {fault}")
    if faults:
        fail(f"{len(faults)} of {len(bumps)} bumps")
    print(f"views_bumps: PASS, {len(bumps)} bumps, each beside a strap of its own net")


if __name__ == "__main__":
    main()
