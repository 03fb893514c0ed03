#!/usr/bin/env python3
# Power by part, unit and clock gate

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_report as area  # noqa: E402
from area_report import ReportError, fail, table, ordered  # noqa: E402

# SRAM figures of the requirements in mW for each macro, as listed in the
# specification (Power grid). The macros' Liberty has no read or write energy,
# so these are added beside the Liberty power, never in it.
SRAM_ESTIMATE_MW = {
    "fakeram_256x64": 1.5,
    "fakeram_256x128": 2.5,
    "fakeram7_2048x39": 3.5,
    "fakeregfile_128x64": 1.5,
}
CLOCK_PIN = re.compile(r"(CLK|clk|wclk|rclk)$")
PART_ORDER = ["clock network", "registers", "other logic", "macros"]


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 columns, found {len(fields)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            power[area.unescape(fields[0])] = (fields[1], values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    line_format = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # skip the Tcl that applies the table in sign-off's own run
            if not line.startswith('set "::so::activity('):
                continue
            match = line_format.match(line)
            if not match:
                fail(f"{path}:{number}: unreadable activity line: {line.strip()[:100]}")
            try:
                activity[area.unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity figures are not numbers")
    if not activity:
        fail(f"{path}: no activity")
    return activity


class ClockNetwork:
    """Follows each clock pin back through buffers and inverters."""

    def __init__(self, breakdown):
        design = breakdown.design
        self.breakdown = breakdown
        self.pins_of = defaultdict(dict)
        self.driver = {}
        for net, members in design.conns.items():
            for inst, pin in members:
                if inst == "PIN":
                    continue
                self.pins_of[inst][pin] = net
                if breakdown.pins.get(design.master[inst], {}).get(pin) == "OUTPUT":
                    self.driver[net] = inst
        self.buffers = set()
        self.gate_of = {}
        for name, label in breakdown.cls.items():
            if label in ("flip-flops", "clock gates", "macros"):
                for pin, net in self.pins_of[name].items():
                    if CLOCK_PIN.match(pin) and pin != "GCLK":
                        self.gate_of[(name, pin)] = self._trace(net)

    def _trace(self, net):
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            source = self.driver[net]
            master = self.breakdown.design.master[source]
            if master.startswith("ICG"):
                return source
            if not area.is_buffer(master):
                fail(f"clock net {net} is driven by {source} ({master}), neither a buffer nor a clock gate")
            self.buffers.add(source)
            inputs = [value for pin, value in self.pins_of[source].items()
                      if self.breakdown.pins[master].get(pin) == "INPUT"]
            if len(inputs) != 1:
                fail(f"clock buffer {source} ({master}) has {len(inputs)} inputs")
            net = inputs[0]
        return None


def main():
    parser = argparse.ArgumentParser(description="Power by part, by unit and by clock gate.")
    parser.add_argument("design", help="the flow's DEF or netlist of the layout that sign-off read")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--report", help="sign-off's report.json, to compare the total")
    parser.add_argument("--lef-dir", default=area.LEF_DIR)
    args = parser.parse_args()

    sizes, pins = area.read_lef(args.lef_dir)
    print(f"reading {args.design}", file=sys.stderr, flush=True)
    breakdown = area.Breakdown(area.read_design(args.design), pins, sizes)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)

    # match the power rows to the layout's instances
    missing = [name for name in breakdown.cls if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the layout have no power row, such as {missing[0]}")
    for name, (master, values) in power.items():
        if name not in breakdown.cls:
            if area.FILL_MASTER.match(master) and values[3] == 0.0:
                continue
            fail(f"power row {name} ({master}) is not in the layout")
        if breakdown.design.master[name] != master:
            fail(f"power row {name} is {master}, the layout has {breakdown.design.master[name]}")

    clocks = ClockNetwork(breakdown)
    part = {}
    for name, label in breakdown.cls.items():
        if label in ("clock tree", "clock trunk", "clock gates") or name in clocks.buffers:
            part[name] = "clock network"
        elif label == "flip-flops":
            part[name] = "registers"
        elif label == "macros":
            part[name] = "macros"
        else:
            part[name] = "other logic"

    # split the Liberty power
    columns = ["internal", "switching", "leakage", "total", "share"]
    liberty = sum(power[name][1][3] for name in breakdown.cls)
    sums = defaultdict(lambda: [0.0] * 4)
    for name in breakdown.cls:
        for index, value in enumerate(power[name][1]):
            sums[part[name]][index] += value
    rows = [[key] + [value * 1e3 for value in sums[key]] + [100 * sums[key][3] / liberty]
            for key in ordered(sums.keys(), PART_ORDER)]
    rows.append(["Liberty total"] + [sum(row[index] for row in sums.values()) * 1e3 for index in range(4)]
                + [100.0])
    macro_count = Counter(breakdown.design.master[name] for name, label in breakdown.cls.items()
                          if label == "macros")
    unknown = [master for master in macro_count if master not in SRAM_ESTIMATE_MW]
    if unknown:
        fail(f"no SRAM figure for macro {unknown[0]}")
    estimate = sum(SRAM_ESTIMATE_MW[master] * count for master, count in macro_count.items())
    rows.append(["SRAM figures (estimate)", None, None, None, estimate, None])
    rows.append(["total with estimate", None, None, None, liberty * 1e3 + estimate, None])
    print("Power by part (mW, share of the Liberty total in %)\n")
    table("part", rows, columns, lambda value: "" if value is None else f"{value:,.3f}")
    print("SRAM figures: " + ", ".join(f"{count} x {master} at {SRAM_ESTIMATE_MW[master]} mW"
                                       for master, count in sorted(macro_count.items())))
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{args.report}: no power_mw figure")
        print(f"sign-off power_mw {figures['power_mw']:.3f}, here {liberty * 1e3 + estimate:.3f} "
              f"(difference {figures['power_mw'] - liberty * 1e3 - estimate:+.4f})")
    print()

    # split by class inside the parts
    by_class = defaultdict(lambda: [0, 0.0])
    for name, label in breakdown.cls.items():
        key = (part[name], label)
        by_class[key][0] += 1
        by_class[key][1] += power[name][1][3] * 1e3
    rows = [[f"{key[0]}: {key[1]}", count, value] for key, (count, value)
            in sorted(by_class.items(), key=lambda item: (PART_ORDER.index(item[0][0]), -item[1][1]))]
    print("Power by part and class (mW)\n")
    table("part and class", rows, ["cells", "mW"],
          lambda value: f"{value:,}" if isinstance(value, int) else f"{value:,.3f}")

    # split by unit
    by_unit = defaultdict(lambda: [0.0] * 3)
    for name, unit in breakdown.unit.items():
        total = power[name][1][3] * 1e3
        by_unit[unit][0] += total
        by_unit[unit][1 if part[name] == "macros" else 2] += total
    rows = [[unit] + by_unit[unit] for unit in ordered(by_unit.keys(), area.UNIT_ORDER)]
    rows.append(["total"] + [sum(row[index] for row in by_unit.values()) for index in range(3)])
    print("Power by unit (mW, Liberty only)\n")
    table("unit", rows, ["total", "macros", "cells"], lambda value: f"{value:,.3f}")

    # count flops behind a clock gate
    flops = [name for name, label in breakdown.cls.items() if label == "flip-flops"]
    behind = Counter()
    macros_behind = Counter()
    flop_power = defaultdict(float)
    ungated = 0
    for (name, pin), gate in clocks.gate_of.items():
        if breakdown.cls[name] == "flip-flops":
            if gate is None:
                ungated += 1
            else:
                behind[gate] += 1
                flop_power[gate] += power[name][1][3] * 1e3
        elif breakdown.cls[name] == "macros" and gate is not None:
            macros_behind[gate] += 1
    gated = sum(behind.values())
    print(f"Flops behind a clock gate: {gated:,} of {len(flops):,} "
          f"({100 * gated / len(flops):.2f}%), {ungated:,} on the free-running clock")
    print(f"Clock network buffers and inverters traced from clock pins: {len(clocks.buffers):,}\n")

    # Closed share is 1 minus the probability that ENA is 1 over the workload.
    # The gate latches ENA while the clock is low, and SE is 0 outside scan.
    rows = []
    for gate in sorted(name for name, label in breakdown.cls.items() if label == "clock gates"):
        enable = activity.get(f"{gate}.ENA")
        output = activity.get(f"{gate}.GCLK")
        if enable is None or output is None:
            fail(f"no activity for {gate}.ENA or {gate}.GCLK")
        rows.append([gate, behind[gate], macros_behind[gate], enable[1], 1 - enable[1],
                     1 - 2 * output[1], power[gate][1][3] * 1e3, flop_power[gate]])
    print("Clock gates: closed share is 1 - P(ENA = 1); the GCLK column is 1 - 2 P(GCLK = 1)\n")
    table("clock gate", rows, ["flops", "macros", "P(ENA)", "closed", "closed by GCLK", "gate mW", "flops mW"],
          lambda value: f"{value:,}" if isinstance(value, int) else f"{value:.3f}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"power_report: error: {error}", file=sys.stderr)
        sys.exit(1)
