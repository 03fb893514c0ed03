#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import collections
import re
import sys

PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")


def fail(text):
    print(f"scan_chains: FAIL {text}")
    sys.exit(1)


# The kit's behavioral models are RVT only, so the simulator's copy of the
# netlist names every flavor's RVT twin. Taps and fill have no ports and are
# left out of it.
def read_netlist(path, model_path):
    instances = {}
    assigns = {}
    out = open(model_path, "w")
    statement = []
    with open(path) as stream:
        for line in stream:
            if statement:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    record(text, instances)
                    out.write(text)
                continue
            match = INSTANCE.match(line)
            if match and match[1] not in ("module", "input", "output", "wire", "inout", "assign"):
                master = FLAVOR.sub("_ASAP7_75t_R", match[1])
                line = line.replace(match[1], master, 1)
                if re.match(r"^\s*\)\s*;", match[3]):
                    continue
                if line.rstrip().endswith(";"):
                    record(line, instances)
                    out.write(line)
                else:
                    statement = [line]
                continue
            assign = ASSIGN.match(line)
            if assign:
                assigns[assign[1]] = assign[2]
            out.write(line)
    out.close()
    return instances, assigns


def record(text, instances):
    match = INSTANCE.match(text.split("\n", 1)[0])
    pins = {pin: net for pin, net in PIN.findall(text)}
    instances[match[2]] = (match[1], pins)


def chain_of(index, loads, instances, assigns_to_port):
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        # search buffers and inverters for the next SI pin or the port
        found = []
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if assigns_to_port.get(current) == target or current == target:
                found.append(("port", None, parity))
            for inst, pin in loads.get(current, ()):
                master = instances[inst][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif PASS_CELL.match(master):
                    output = instances[inst][1].get("Y")
                    if output:
                        stack.append((output, parity ^ bool(INVERTING.match(master))))
        if len(found) != 1:
            fail(f"chain {index}: after {len(flops)} flops the net {net} reaches {len(found)} scan inputs")
        kind, inst, parity = found[0]
        inversions += parity
        if kind == "port":
            return flops, inversions
        flops.append(inst)
        # QN inverts what the flop took in
        inversions += 1
        net = instances[inst][1].get("QN")
        if not net:
            fail(f"chain {index}: {inst} has no QN net")


def clock_port(net, drivers, instances, ports):
    for _ in range(64):
        if net in ports:
            return net
        driver = drivers.get(net)
        if not driver:
            return None
        master, pins = instances[driver]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif PASS_CELL.match(master):
            net = pins.get("A")
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--model", required=True, help="netlist copy for the simulator")
    parser.add_argument("--header", help="SystemVerilog include with the chain table, left out for the copy alone")
    parser.add_argument("--report", help="the flow's chain report, to compare lengths")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    instances, assigns = read_netlist(args.netlist, args.model)
    print(f"scan_chains: {len(instances)} instances")
    if not args.header:
        print(f"scan_chains: wrote {args.model}")
        return

    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    assigns_to_port = {right: left for left, right in assigns.items()}
    ports = {"clk", "hclk"}

    rows = []
    for index in range(args.chains):
        flops, inversions = chain_of(index, loads, instances, assigns_to_port)
        if not flops:
            fail(f"chain {index} holds no flop")
        clocks = {clock_port(instances[flop][1].get("CLK"), drivers, instances, ports) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {index}: flops on clocks {sorted(map(str, clocks))}")
        clock = clocks.pop()
        invert = inversions % 2
        rows.append((index, len(flops), invert, clock))
        print(f"scan_chains: chain {index}: {len(flops)} flops, clock {clock}, "
              f"{inversions} inversions, {'inverting' if invert else 'not inverting'}")

    if args.report:
        listed = collections.Counter(line.split()[0] for line in open(args.report) if line.strip())
        for index, length, _, _ in rows:
            if listed.get(str(index), 0) != length:
                fail(f"chain {index}: {length} flops in the netlist, {listed.get(str(index), 0)} in {args.report}")
        print(f"scan_chains: lengths agree with {args.report}")

    with open(args.header, "w") as out:
        out.write(f"localparam int CHAINS = {len(rows)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(row[1]) for row in rows) + "};\n")
        out.write("localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(str(row[2]) for row in rows) + "};\n")
        out.write("localparam bit CHAIN_HCLK [CHAINS] = '{" + ", ".join(str(int(row[3] == "hclk")) for row in rows) + "};\n")
    print(f"scan_chains: wrote {args.header}")


if __name__ == "__main__":
    main()
