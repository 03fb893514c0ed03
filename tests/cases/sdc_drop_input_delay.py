#!/usr/bin/env python3
# Hand-off SDC without one port's input delay

import sys

if len(sys.argv) != 4:
    sys.exit("usage: sdc_drop_input_delay.py SDC OUT PORT")
source, target, port = sys.argv[1:]

dropped = 0
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if line.startswith("set_input_delay ") and line.rstrip().endswith(f"[get_ports {{{port}}}]"):
            dropped += 1
            continue
        out.write(line)
if not dropped:
    sys.exit(f"sdc_drop_input_delay: {source} has no input delay on {port}")
print(f"sdc_drop_input_delay: dropped {dropped} input delays of {port} in {target}")
