#!/usr/bin/env python3
# Sign-off feed points from the bump map

import csv
import re
import sys

settings = open("flow/settings.tcl").read()
pair_offset = float(re.search(r"set strap_pair_offset ([0-9.]+)", settings).group(1))

# Each bump is about 16 um wide, so it feeds its net's M9 strap at three
# points along the strap, 6 um apart, rather than at one point.
pad_points = (-6.0, 0.0, 6.0)

sources = {"VDD": [], "VSS": []}
with open("flow/bumps.csv") as bump_file:
    for bump in csv.DictReader(bump_file):
        x = float(bump["x"])
        y = float(bump["y"])
        net = bump["net"]
        strap_x = x - pair_offset if net == "VDD" else x + pair_offset
        for step in pad_points:
            sources[net].append((strap_x, y + step))

out = sys.stdout
out.write("# Sign-off feed points, written by flow/bump_sources.py from flow/bumps.csv\n")
out.write("# (VDD straps lie on the low side of each bump centre, VSS on the high side)\n\n")
out.write("[power]\n")
out.write('workload = "test=workload,seed=1"\n')
for net in ("VDD", "VSS"):
    points = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in sources[net])
    out.write(f"sources.{net} = [{points}]\n")
