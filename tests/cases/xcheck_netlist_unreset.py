#!/usr/bin/env python3
# Unreset word FIFO count in a netlist

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
STOP_CELL = re.compile(r"^(SDF|DFF|ICG|TIE|fake)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
COUNT_FLOP = "u_word_output.count["
SYNCHRONIZER = "u_core_reset.u_sync.second_stage"
CONE_DEPTH = 3

if len(sys.argv) != 3:
    sys.exit("usage: xcheck_netlist_unreset.py NETLIST OUT")
source, target = sys.argv[1], sys.argv[2]


def fail(text):
    sys.exit(f"xcheck_netlist_unreset: {text}")


# read every instance with its pins
instances = {}
with open(source) as stream:
    statement = []
    for line in stream:
        if not statement and not INSTANCE.match(line):
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(statement)
            statement = []
            match = INSTANCE.match(text)
            if match[1] in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            instances[match[2]] = (match[1], dict(PIN.findall(text)))

drivers = {}
loads = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            drivers[net] = name
        else:
            loads[net].append((name, pin))

# find rst, the gate that takes the core reset synchronizer's output
synchronizers = [name for name in instances if SYNCHRONIZER in name]
if len(synchronizers) != 1:
    fail(f"{len(synchronizers)} instances named {SYNCHRONIZER}")
gates = loads[instances[synchronizers[0]][1]["QN"]]
if len(gates) != 1 or not instances[gates[0][0]][0].startswith("AND2"):
    fail(f"the core reset synchronizer drives {len(gates)} cells, not one AND2 with test_mode")
rst = instances[gates[0][0]][1]["Y"]

# follow the rst tree, keeping each net's value while rst is low
inactive = {rst: 0}
stack = [rst]
while stack:
    net = stack.pop()
    for name, _ in loads[net]:
        master, pins = instances[name]
        if PASS_CELL.match(master) and pins.get("Y") not in inactive:
            inactive[pins["Y"]] = inactive[net] ^ bool(INVERTING.match(master))
            stack.append(pins["Y"])
print(f"xcheck_netlist_unreset: rst is {rst}, {len(inactive)} nets in its tree")

# walk back from the count flops' D through the next-state logic
flops = sorted(name for name in instances if COUNT_FLOP in name and instances[name][0].startswith("SDFH"))
if not flops:
    fail(f"no {COUNT_FLOP} flops in {source}")
cone = set()
front = [instances[flop][1]["D"] for flop in flops]
for _ in range(CONE_DEPTH):
    following = []
    for net in front:
        driver = drivers.get(net)
        if driver is None or net in inactive or driver in cone:
            continue
        master, pins = instances[driver]
        if STOP_CELL.match(master):
            continue
        cone.add(driver)
        following += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    front = following

# Tie every rst pin of that logic to its inactive value, so the count comes
# up from X and keeps it. The flops themselves are left as they are, because
# the reset is folded into their next-state logic.
ties = {}
for name in cone:
    for pin, net in instances[name][1].items():
        if pin not in OUTPUT_PINS and net in inactive:
            ties.setdefault(name, {})[pin] = inactive[net]
if not ties:
    fail(f"no rst pin within {CONE_DEPTH} cells of the count flops")

# write the netlist with those pins tied
with open(source) as stream, open(target, "w") as out:
    current = None
    for line in stream:
        match = INSTANCE.match(line)
        if match:
            current = match[2]
        if current in ties:
            for pin, value in ties[current].items():
                line = re.sub(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b{value})", line)
        if line.rstrip().endswith(";"):
            current = None
        out.write(line)
pins = sum(len(cell) for cell in ties.values())
print(f"xcheck_netlist_unreset: rst cut from {pins} pins of {len(ties)} cells before "
      f"{len(flops)} count flops, in {target}")
