#!/usr/bin/env python3
# Spare cell report

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(folder):
    """Size and pins (direction, use) of every macro in the LEF files."""
    masters = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    for path in files:
        macro = pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1].rstrip(";")
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1].rstrip(";")
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = pin = None
    return masters, files


def statements(lines):
    """Join a DEF section's lines into statements that end with a semicolon."""
    parts = []
    for line in lines:
        if line.lstrip().startswith("END "):
            return
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, prefix):
    """Components by name, and the nets that touch a spare cell."""
    components = {}
    nets = {}
    net_count = 0
    with open(path, errors="replace") as design:
        for line in design:
            if line.startswith("COMPONENTS "):
                for text in statements(design):
                    words = text.split()
                    if len(words) >= 3 and words[0] == "-":
                        components[words[1]] = words[2]
            elif line.startswith("NETS "):
                for text in statements(design):
                    words = text.split(None, 2)
                    if len(words) < 2 or words[0] != "-":
                        continue
                    net_count += 1
                    head, _, tail = words[2].partition(" + ") if len(words) > 2 else ("", "", "")
                    pins = CONNECTION.findall(head)
                    if any(name.startswith(prefix) for name, _ in pins):
                        clock = bool(re.search(r"\+\s*USE\s+CLOCK\b", tail))
                        nets[words[1]] = {"pins": pins, "clock": clock}
    return components, nets, net_count


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check that they are idle and tied.")
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="spare_")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--in-use", action="append", default=[], metavar="PATTERN",
                        help="spares that an ECO has taken into use (shell pattern); they are listed, not judged")
    args = parser.parse_args()

    masters, lef_files = read_lefs(args.lef_dir)
    if not masters:
        print(f"FAIL no LEF macros under {args.lef_dir}")
        return 1
    if not os.path.isfile(args.def_file):
        print(f"FAIL no DEF at {args.def_file}")
        return 1
    components, nets, net_count = read_def(args.def_file, args.prefix)
    print(f"spare_report: {len(components)} components and {net_count} nets in {args.def_file}, "
          f"{len(masters)} masters from {len(lef_files)} LEF files")

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # Find the spares and their pins' nets
    spares = {name: master for name, master in components.items() if name.startswith(args.prefix)}
    if not spares:
        fail(f"no spare cells named {args.prefix}*")
    for name, master in sorted(spares.items()):
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF file")
    pin_net = {}
    for net, data in nets.items():
        for instance, pin in data["pins"]:
            pin_net[(instance, pin)] = net

    def is_tie(master):
        return master.startswith("TIEHI") or master.startswith("TIELO")

    def load_names(net, instance, pin):
        return [f"{other}/{other_pin}" for other, other_pin in nets[net]["pins"] if (other, other_pin) != (instance, pin)]

    def is_clock_net(net):
        if nets[net]["clock"]:
            return True
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                return True
            if instance.startswith(args.prefix):
                continue
            master = masters.get(components.get(instance), {})
            if master.get("pins", {}).get(pin, {}).get("use") == "CLOCK":
                return True
        return False

    def tie_driven(net):
        for instance, pin in nets[net]["pins"]:
            master = components.get(instance, "")
            if instance.startswith(args.prefix) and is_tie(master):
                return True
        return False

    # Judge each spare
    in_use = []
    for name, master_name in sorted(spares.items()):
        master = masters.get(master_name)
        if master is None:
            continue
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in args.in_use):
            in_use.append(name)
            continue
        for pin, info in sorted(master["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "OUTPUT":
                if net is None:
                    continue
                loads = load_names(net, name, pin)
                if is_tie(master_name):
                    live = [load for load in loads if not load.startswith(args.prefix)]
                    if live:
                        fail(f"{name}/{pin}: tie net {net} also feeds {', '.join(live[:4])}")
                elif loads:
                    fail(f"{name}/{pin}: drives {len(loads)} load{'s' * (len(loads) > 1)} on net {net} ({', '.join(loads[:4])})")
            elif info["direction"] == "INPUT":
                if net is None:
                    fail(f"{name}/{pin}: input is floating")
                elif info["use"] == "CLOCK" and is_clock_net(net):
                    fail(f"{name}/{pin}: flip-flop clock is on clock net {net}")
                elif not tie_driven(net):
                    fail(f"{name}/{pin}: input on net {net} has no spare tie cell")

    # List the spares by region and master
    table = defaultdict(lambda: [0, 0.0])
    for name, master_name in spares.items():
        region = name[len(args.prefix):].split("_")[0]
        width, height = masters.get(master_name, {"size": (0.0, 0.0)})["size"]
        for key in ((region, master_name), (region, "total"), ("all", "total")):
            table[key][0] += 1
            table[key][1] += width * height
    print(f"{'region':<8} {'master':<22} {'count':>5} {'area um2':>9}")
    for (region, master_name), (count, area) in sorted(table.items(), key=lambda item: (item[0][0] == "all", item[0][0], item[0][1] == "total", item[0][1])):
        print(f"{region:<8} {master_name:<22} {count:>5} {area:>9.3f}")
    if in_use:
        print(f"spare_report: {len(in_use)} spares in use, not judged: {', '.join(in_use[:8])}")

    if failures:
        print(f"spare_report: FAIL, {len(failures)} findings on {len(spares)} spares")
        return 1
    print(f"spare_report: PASS, {len(spares)} spares idle with every input tied, {table[('all', 'total')][1]:.2f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
