#!/usr/bin/env python3
# Area by unit and class

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

UNITS = {
    "gen_lane": "lanes",
    "gen_bank[0]": "token bank 0",
    "gen_bank[1]": "token bank 1",
    "gen_bank[2]": "token bank 2",
    "gen_bank[3]": "token bank 3",
    "u_prune": "pruning",
    "u_bp_store": "backpointer store",
    "u_ref_counter": "backpointer store",
    "u_sweeper": "backpointer store",
    "u_stabilizer": "stabilizer",
    "u_score_loader": "score loader",
    "u_sequencer": "frame sequencer",
    "u_requester": "arc requester",
    "u_crossbar": "bank crossbar",
    "u_word_output": "word output",
    "u_ahb": "AHB and crossings",
    "u_settings_cdc": "AHB and crossings",
    "u_status_cdc": "AHB and crossings",
    "u_ahb_reset": "AHB and crossings",
    "u_core_reset": "AHB and crossings",
    "u_status_counters": "status",
}
UNIT_ORDER = ["lanes", "token bank 0", "token bank 1", "token bank 2", "token bank 3",
              "pruning", "backpointer store", "stabilizer", "score loader", "frame sequencer",
              "arc requester", "bank crossbar", "word output", "AHB and crossings", "status",
              "top-level ports", "layout"]

# Cells that the layout stages add, by the names that the stages give them
LAYOUT_NAMES = [
    (re.compile(r"PHY_EDGE_ROW_"), "tap cells"),
    (re.compile(r"TAP_TAPCELL_ROW_"), "tap cells"),
    (re.compile(r"clkbuf_"), "clock tree"),
    (re.compile(r"clock_"), "clock trunk"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"rebuffer\d+$"), "repair"),
    (re.compile(r"remap\d+$"), "repair"),
    (re.compile(r"load_slew\d+$"), "repair"),
    (re.compile(r"max_cap\d+$"), "repair"),
    (re.compile(r"input\d+$"), "port buffers"),
    (re.compile(r"output\d+$"), "port buffers"),
    (re.compile(r"scan_en_tree_"), "scan enable tree"),
    (re.compile(r"eco\d*_scan_enable_buf_\d+$"), "scan enable tree"),
    (re.compile(r"spare_"), "spare cells"),
]
# Synthesis gates, and the copies of them that an ECO places
GATE_NAME = re.compile(r"(_\d+_|eco\d*_\d+)$")

FILL_MASTER = re.compile(r"(FILLER|DECAP)")
FLOP_MASTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER_MASTER = re.compile(r"(BUF|INV|CKINV|HB\d)")
CLASS_ORDER = ["flip-flops", "clock gates", "other logic", "buffers and inverters", "tap cells",
               "clock tree", "clock trunk", "hold", "repair", "port buffers", "scan enable tree",
               "spare cells", "macros", "fill"]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


# Read cell sizes and pin directions from the kit's LEF files
def read_lef(lef_dir=LEF_DIR):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        fail(f"no LEF files in {lef_dir}")
    sizes, pins = {}, {}
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif macro and words[0] == "SIZE" and macro not in sizes:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


class Design:
    def __init__(self, path):
        self.path = path
        self.master = {}
        self.conns = defaultdict(list)
        self.ports = set()
        self.kind = None


def unescape(name):
    return name.replace("\\", "")


# Read a DEF: components, pins, and the connections of each net
def read_def(path, connections=True):
    design = Design(path)
    design.kind = "def"
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    net = None
    collecting = False
    declared = {}
    ended = set()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.lstrip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                declared["components"] = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                ended.add("components")
                if not connections:
                    break
                continue
            if stripped.startswith("PINS") and section is None:
                section = "pins"
                continue
            if stripped.startswith("END PINS"):
                section = None
                continue
            if stripped.startswith("NETS") and section is None:
                section = "nets"
                declared["nets"] = int(stripped.split()[1])
                continue
            if stripped.startswith("END NETS"):
                section = None
                ended.add("nets")
                continue
            if section == "components":
                if stripped.startswith("-"):
                    match = component.match(line)
                    if not match:
                        fail(f"{path}:{number}: unreadable component: {line.strip()}")
                    design.master[unescape(match.group(1))] = match.group(2)
            elif section == "pins":
                if stripped.startswith("-"):
                    design.ports.add(unescape(stripped.split()[1]))
            elif section == "nets":
                if stripped.startswith("-"):
                    head = stripped.split(" + ", 1)[0].split(";", 1)[0]
                    words = head.split(None, 2)
                    net = unescape(words[1])
                    collecting = " + " not in stripped and not stripped.rstrip().endswith(";")
                    if len(words) > 2:
                        for inst, pin in pair.findall(words[2]):
                            design.conns[net].append((unescape(inst), pin))
                elif collecting:
                    if stripped.startswith("+") or stripped.startswith("NEW"):
                        collecting = False
                    else:
                        head = stripped.split(" + ", 1)[0].split(";", 1)[0]
                        for inst, pin in pair.findall(head):
                            design.conns[net].append((unescape(inst), pin))
                        if " + " in stripped or ";" in stripped:
                            collecting = False
    if "components" not in ended or len(design.master) != declared["components"]:
        fail(f"{path}: COMPONENTS declares {declared.get('components')}, read {len(design.master)} "
             f"before {'its end' if 'components' in ended else 'the file ended'}")
    if connections and ("nets" not in ended or len(design.conns) > declared["nets"]):
        fail(f"{path}: NETS section missing or cut short")
    return design


# Read a flat gate-level Verilog netlist
def read_verilog(path):
    design = Design(path)
    design.kind = "verilog"
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    alias = {}
    body = text.split("endmodule")[0]
    for number, statement in enumerate(body.split(";")[1:], 1):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            for port, low, high in _declared(statement):
                design.ports.update(_bits(port, low, high))
            continue
        if word in ("wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|.+?)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unreadable assignment: {statement[:120]}")
            alias[_net(match.group(1))] = _net(match.group(2))
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unreadable statement {number}: {statement[:120]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        design.master[name] = master
        for pin_name, net in pin.findall(pins):
            net = _net(net)
            if net:
                design.conns[net].append((name, pin_name))
    # join nets that an assignment ties together
    for left, right in alias.items():
        if right in design.conns or left in design.ports:
            design.conns[right].extend(design.conns.pop(left, []))
            if left in design.ports:
                design.conns[right].append(("PIN", left))
    for port in design.ports:
        if port in design.conns:
            design.conns[port].append(("PIN", port))
    if not design.master:
        fail(f"{path}: no cell instances found")
    return design


def _declared(statement):
    match = re.match(r"(input|output|inout)\s*(wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
    if not match:
        fail(f"unreadable port declaration: {statement[:120]}")
    low, high = None, None
    if match.group(3):
        high, low = int(match.group(4)), int(match.group(5))
        low, high = min(low, high), max(low, high)
    for port in match.group(6).split(","):
        yield port.strip().lstrip("\\"), low, high


def _bits(port, low, high):
    if low is None:
        return [port]
    return [f"{port}[{bit}]" for bit in range(low, high + 1)]


def _net(expression):
    expression = expression.strip()
    if not expression or "'" in expression or expression.startswith("{"):
        return None
    return expression.lstrip("\\").strip()


def read_design(path, connections=True):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        head = handle.read(65536)
    if re.search(r"^\s*DESIGN\s", head, re.M) or re.search(r"^\s*VERSION\s", head, re.M):
        return read_def(path, connections)
    if re.search(r"^\s*module\s", head, re.M):
        return read_verilog(path)
    fail(f"{path}: neither a DEF nor a Verilog netlist")


def layout_class(name):
    for pattern, label in LAYOUT_NAMES:
        if pattern.match(name):
            return label
    return None


def cell_class(name, master):
    if FILL_MASTER.match(master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap cells"
    if master.startswith("fakeram") or master.startswith("fakeregfile"):
        return "macros"
    if "." not in name:
        label = layout_class(name)
        if label:
            return label
        if not GATE_NAME.match(name):
            fail(f"instance {name} ({master}) matches no class rule")
    if master.startswith("ICG"):
        return "clock gates"
    if FLOP_MASTER.match(master):
        return "flip-flops"
    if BUFFER_MASTER.match(master):
        return "buffers and inverters"
    return "other logic"


def unit_part(name):
    first = name.split(".", 1)[0]
    if first.startswith("gen_lane["):
        first = "gen_lane"
    return first


def is_buffer(master):
    return bool(BUFFER_MASTER.match(master))


class Breakdown:
    """Classes and units of every instance of one design."""

    def __init__(self, design, pins, sizes, fill=False):
        self.design = design
        self.pins = pins
        self.cls = {}
        self.unit = {}
        self.area = {}
        for name, master in design.master.items():
            if master not in sizes:
                fail(f"{design.path}: no LEF size for cell {master} ({name})")
            label = cell_class(name, master)
            if label == "fill" and not fill:
                continue
            self.cls[name] = label
            self.area[name] = sizes[master]
        self._attribute_units()

    def _attribute_units(self):
        design = self.design
        follow = []
        for name in self.cls:
            if "." in name:
                part = unit_part(name)
                if part not in UNITS:
                    fail(f"instance {name} is in {part}, which matches no unit rule")
                self.unit[name] = UNITS[part]
            elif layout_class(name) or self.cls[name] == "tap cells":
                self.unit[name] = "layout"
            else:
                follow.append(name)
        if not follow:
            return
        if not design.conns:
            fail(f"{design.path}: gates without unit names, and no connections to follow")

        # index drivers and loads
        inputs = defaultdict(list)
        outputs = defaultdict(list)
        driver = {}
        loads = defaultdict(list)
        for net, members in design.conns.items():
            for inst, pin in members:
                if inst == "PIN":
                    continue
                master = design.master.get(inst)
                if master is None:
                    fail(f"{design.path}: net {net} names unknown instance {inst}")
                direction = self.pins.get(master, {}).get(pin)
                if direction is None:
                    fail(f"{design.path}: cell {master} has no pin {pin} in the LEF ({inst})")
                if direction == "OUTPUT":
                    driver[net] = inst
                    outputs[inst].append(net)
                else:
                    loads[net].append(inst)
                    inputs[inst].append(net)

        # Charge a gate to the unit of the registers that it feeds, the nearest
        # first, then gates that feed no register to the unit that drives them.
        # Layout buffers pass the label on but stay in the layout's own unit.
        label = {name: unit for name, unit in self.unit.items() if unit != "layout"}
        self._spread(label, lambda inst: [driver[n] for n in inputs[inst] if n in driver])
        self._spread(label, lambda inst: [m for n in outputs[inst] for m in loads[n]])

        # Gates left over that touch a port (constant outputs, port buffers of
        # synthesis) are charged to the ports, with what they connect to
        on_port = [inst for net, members in design.conns.items() if ("PIN", net) in members or net in design.ports
                   for inst, _ in members if inst != "PIN"]
        seeds = {inst: "top-level ports" for inst in on_port if inst not in label and inst in self.cls}
        label.update(seeds)
        rest = dict(seeds)
        self._spread(rest, lambda inst: [driver[n] for n in inputs[inst] if n in driver]
                     + [m for n in outputs[inst] for m in loads[n]], skip=label)
        label.update(rest)
        for name in follow:
            if name not in label:
                fail(f"instance {name} ({design.master[name]}) reaches no unit, so it matches no unit rule")
            self.unit[name] = label[name]

    def _spread(self, label, neighbours, skip=None):
        skip = skip or {}
        frontier = sorted(label)
        while frontier:
            votes = defaultdict(Counter)
            for inst in frontier:
                for other in neighbours(inst):
                    if other not in label and other not in skip and other in self.cls:
                        votes[other][label[inst]] += 1
            frontier = []
            for inst, counter in votes.items():
                best = max(counter.items(), key=lambda item: (item[1], item[0]))
                label[inst] = best[0]
                frontier.append(inst)


def table(title, rows, columns, fmt):
    """Print an reStructuredText simple table."""
    headers = [title] + columns
    body = [[row[0]] + [fmt(value) for value in row[1:]] for row in rows]
    widths = [max(len(str(line[index])) for line in [headers] + body) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                    for index, (text, width) in enumerate(zip(headers, widths))))
    print(rule)
    for line in body:
        print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                        for index, (text, width) in enumerate(zip(line, widths))))
    print(rule)
    print()


def ordered(keys, order):
    return [key for key in order if key in keys] + sorted(key for key in keys if key not in order)


def summary(breakdowns, labels, attribute, order, title):
    totals = []
    for breakdown in breakdowns:
        area, count = Counter(), Counter()
        groups = getattr(breakdown, attribute)
        for name, group in groups.items():
            area[group] += breakdown.area[name]
            count[group] += 1
        totals.append((area, count))
    keys = ordered(set().union(*(area.keys() for area, _ in totals)), order)
    area_rows = [[key] + [area[key] for area, _ in totals] for key in keys]
    area_rows.append(["total"] + [sum(area.values()) for area, _ in totals])
    count_rows = [[key] + [count[key] for _, count in totals] for key in keys]
    count_rows.append(["total"] + [sum(count.values()) for _, count in totals])
    print(f"Area by {title} (um2)\n")
    table(title, area_rows, labels, lambda value: f"{value:,.1f}")
    print(f"Cells by {title}\n")
    table(title, count_rows, labels, lambda value: f"{value:,}")


def growth(breakdowns, labels):
    print("Growth from stage to stage, by class\n")
    for before, after, label in zip(breakdowns, breakdowns[1:], labels[1:]):
        rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
        old, new = before.design.master, after.design.master
        for name in after.cls:
            if name not in before.cls:
                rows[after.cls[name]][0] += 1
                rows[after.cls[name]][1] += after.area[name]
            elif old[name] != new[name]:
                rows[after.cls[name]][4] += 1
                rows[after.cls[name]][5] += after.area[name] - before.area[name]
        for name in before.cls:
            if name not in after.cls:
                rows[before.cls[name]][2] += 1
                rows[before.cls[name]][3] -= before.area[name]
        keys = ordered(rows.keys(), CLASS_ORDER)
        body = [[key] + rows[key] for key in keys]
        body.append(["total"] + [sum((row[index] for row in rows.values()), 0.0 if index % 2 else 0)
                                  for index in range(6)])
        print(f"{label}: {len(after.cls):,} cells, {sum(after.area.values()):,.1f} um2\n")
        columns = ["added", "um2 added", "removed", "um2 removed", "new master", "um2 change"]
        table("class", body, columns,
              lambda value: f"{value:,}" if isinstance(value, int) else f"{value:+,.1f}")


def register_name(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[[^\]]*\]", "[]", base)


def registers(breakdown, top):
    design = breakdown.design
    arrays = defaultdict(lambda: [0, 0.0])
    flops = [name for name, label in breakdown.cls.items() if label == "flip-flops"]
    for name in flops:
        arrays[register_name(name)][0] += 1
        arrays[register_name(name)][1] += breakdown.area[name]
    rows = sorted(arrays.items(), key=lambda item: -item[1][1])[:top]
    print(f"Largest register arrays ({len(arrays):,} arrays, {len(flops):,} flops)\n")
    table("register", [[name, count, area] for name, (count, area) in rows], ["flops", "um2"],
          lambda value: f"{value:,}" if isinstance(value, int) else f"{value:,.1f}")

    # index the pins of each instance
    pins_of = defaultdict(dict)
    driver = {}
    for net, members in design.conns.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            pins_of[inst][pin] = net
            if breakdown.pins.get(design.master[inst], {}).get(pin) == "OUTPUT":
                driver[net] = inst

    # find the cells in front of each flop's D pin
    d_driver = defaultdict(lambda: [0, 0.0, 0])
    hold_cells = set()
    for name in flops:
        net = pins_of[name].get("D")
        source = driver.get(net)
        if source is None or breakdown.cls.get(source) is None:
            continue
        own = {pins_of[name].get("QN"), pins_of[name].get("Q")} - {None}
        reads = set(pins_of[source].values())
        for other_net in list(reads):
            other = driver.get(other_net)
            if other is not None and other != name and breakdown.cls.get(other) != "flip-flops":
                reads |= set(pins_of[other].values())
        entry = d_driver[(design.master[source], "$_DFFE" in name or "$_SDFFE" in name)]
        entry[0] += 1
        entry[1] += breakdown.area[source]
        if own & reads:
            entry[2] += 1
            hold_cells.add(source)
    rows = sorted(d_driver.items(), key=lambda item: -item[1][0])[:top]
    print("Cells that drive the flops' D pins, by enable flops (synthesis's $_DFFE names)\n")
    table("driver master", [[f"{master} ({'enable' if enable else 'plain'})", count, area, own]
                            for (master, enable), (count, area, own) in rows],
          ["flops", "um2", "read own Q/QN"],
          lambda value: f"{value:,}" if isinstance(value, int) else f"{value:,.1f}")

    # count inverters right after QN-only flops
    inverters = [0, 0.0]
    for name in flops:
        if "Q" in pins_of[name]:
            continue
        for inst, pin in design.conns.get(pins_of[name].get("QN"), []):
            if inst != "PIN" and design.master[inst].startswith("INV") and breakdown.cls.get(inst):
                inverters[0] += 1
                inverters[1] += breakdown.area[inst]
    print(f"Inverters on a QN-only flop's output: {inverters[0]:,} cells, {inverters[1]:,.1f} um2")
    print(f"D drivers that read their flop's own output (hold path): {len(hold_cells):,} cells, "
          f"{sum(breakdown.area[name] for name in hold_cells):,.1f} um2\n")


def main():
    parser = argparse.ArgumentParser(description="Area and cell counts by unit and by class.")
    parser.add_argument("inputs", nargs="+", help="DEF or flat Verilog netlist, one column each")
    parser.add_argument("--label", action="append", default=[], help="column heading, once per input")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--fill", action="store_true", help="count filler and decap cells too")
    parser.add_argument("--growth", action="store_true", help="cells added and removed between inputs")
    parser.add_argument("--registers", type=int, metavar="N", help="largest N register arrays and D drivers")
    args = parser.parse_args()
    labels = args.label or [os.path.basename(path) for path in args.inputs]
    if len(labels) != len(args.inputs):
        fail("give one --label for each input")

    sizes, pins = read_lef(args.lef_dir)
    breakdowns = []
    for path, label in zip(args.inputs, labels):
        print(f"reading {path}", file=sys.stderr, flush=True)
        breakdowns.append(Breakdown(read_design(path), pins, sizes, args.fill))
    summary(breakdowns, labels, "unit", UNIT_ORDER, "unit")
    summary(breakdowns, labels, "cls", CLASS_ORDER, "class")
    if args.growth:
        growth(breakdowns, labels)
    if args.registers:
        for breakdown, label in zip(breakdowns, labels):
            print(f"Registers of {label}\n")
            registers(breakdown, args.registers)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"area_report: error: {error}", file=sys.stderr)
        sys.exit(1)
