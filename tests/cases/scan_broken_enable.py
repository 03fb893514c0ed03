#!/usr/bin/env python3
# Broken scan enable case

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_broken_enable.py NETLIST OUT FLOP_NUMBER")
source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])

seen = 0
tied = None
with open(source) as stream, open(target, "w") as out:
    inside = False
    for line in stream:
        if re.match(r"^\s*SDFH\w+\s", line):
            seen += 1
            inside = seen == number
            if inside:
                tied = line.split()[1]
        # Tie SE low as if a branch of the scan_en tree were lost. The chain
        # still links through SI, so only a shift simulation finds the fault.
        if inside and ".SE(" in line:
            line = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", line)
            inside = False
        out.write(line)
if tied is None:
    sys.exit(f"scan_broken_enable: the netlist has fewer than {number} scan flops")
print(f"scan_broken_enable: SE of {tied} tied low in {target}")
