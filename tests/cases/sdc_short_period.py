#!/usr/bin/env python3
# Capture SDC with both clocks at a short period

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: sdc_short_period.py SDC OUT PERIOD_PS")
source, target, period = sys.argv[1], sys.argv[2], sys.argv[3]
constraints = os.path.dirname(os.path.abspath(source))

with open(source) as stream:
    text = stream.read()
clocks_line = re.search(r"^source \$constraints/(clocks_\w+\.sdc)\n", text, re.MULTILINE)
if not clocks_line:
    sys.exit(f"sdc_short_period: {source} sources no clock file")

# Copy the clock file with the new period beside the output
with open(os.path.join(constraints, clocks_line.group(1))) as stream:
    clocks, count = re.subn(r"-period \S+", f"-period {period}", stream.read())
if count != 2:
    sys.exit(f"sdc_short_period: {clocks_line.group(1)} has {count} clock periods, not 2")
clocks_target = os.path.join(os.path.dirname(os.path.abspath(target)), "clocks_short_period.sdc")
with open(clocks_target, "w") as out:
    out.write(clocks)

# Point the copy at the project's constraints and the short clocks
text = text.replace(clocks_line.group(0), f"source {clocks_target}\n")
text = re.sub(r"^set constraints .*$", f"set constraints {constraints}", text, count=1, flags=re.MULTILINE)
with open(target, "w") as out:
    out.write(text)
print(f"sdc_short_period: clk and hclk at {period} ps in {target}")
