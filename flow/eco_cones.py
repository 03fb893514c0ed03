#!/usr/bin/env python3
# ECO cones from two synthesized netlists

import argparse
import collections
import gzip
import os
import random
import re
import subprocess

# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|\b(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;'
    r'|/\*.*?\*/',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.state = False
        self.flop = False
        self.macro = False

    def outputs(self):
        return sorted(pin for pin, way in self.pins.items() if way == "output")

    def inputs(self):
        return sorted(pin for pin, way in self.pins.items() if way == "input")

    def prepare(self):
        """Compile the output functions and find the pins that may be swapped"""
        inputs = self.inputs()
        self.evaluate = {}
        self.tables = {}
        self.groups = []
        if self.state or len(inputs) > 10:
            return
        for pin in self.outputs():
            text = self.functions.get(pin)
            if text is None:
                return
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if re.search(r"[^A-Za-z0-9_ ()~&|^]", expression):
                return
            code = compile(expression, f"{self.name}.{pin}", "eval")
            self.evaluate[pin] = code
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        columns = {}
        for index, pin in enumerate(inputs):
            column = 0
            for row in range(size):
                if row >> index & 1:
                    column |= 1 << row
            columns[pin] = column
        for pin, code in self.evaluate.items():
            self.tables[pin] = eval(code, {"__builtins__": {}}, columns) & mask
        self.signature = (tuple(inputs), tuple(sorted(self.tables.items())))

        def keeps(mapping):
            moved = {}
            for pin in inputs:
                moved[mapping.get(pin, pin)] = columns[pin]
            for pin, code in self.evaluate.items():
                if eval(code, {"__builtins__": {}}, moved) & mask != self.tables[pin]:
                    return False
            return True

        # Pins that may be swapped pairwise form classes, and classes of
        # one size that may be swapped whole form groups
        classes = []
        for pin in inputs:
            for members in classes:
                if keeps({pin: members[0], members[0]: pin}):
                    members.append(pin)
                    break
            else:
                classes.append([pin])
        for members in classes:
            for group in self.groups:
                other = group[0]
                if len(other) == len(members) and keeps(dict(list(zip(members, other)) + list(zip(other, members)))):
                    group.append(members)
                    break
            else:
                self.groups.append([members])

    def inverter(self):
        return len(self.inputs()) == 1 and len(self.tables) == 1 and list(self.tables.values())[0] == 0b01

    def constant(self):
        """Return "0" or "1" for a tie cell, else None"""
        if any(way == "input" for way in self.pins.values()):
            return None
        values = {self.functions.get(pin, "").strip() for pin in self.outputs()}
        if len(values) == 1 and values <= {"0", "1"}:
            return values.pop()
        return None

    def buffer_input(self):
        """Return the input pin of a plain buffer, else None"""
        inputs = self.inputs()
        if len(inputs) == 1 and len(self.tables) == 1 and list(self.tables.values())[0] == 0b10:
            return inputs[0]
        return None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                pin = argument
            elif cell is not None and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.state = True
                cell.flop = cell.flop or group == "ff"
            elif cell is not None and group == "memory":
                cell.state = True
                cell.macro = True
        elif close:
            if stack:
                ended = stack.pop()
                if ended == "cell" and len(stack) == 1:
                    cell = None
                elif ended in ("pin", "bus") and len(stack) == 2:
                    pin = None
        elif attribute and cell is not None:
            if attribute == "clock_gating_integrated_cell":
                cell.state = True
            elif pin is not None and len(stack) == 3:
                if attribute == "direction":
                    cell.pins[pin] = value.strip()
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute == "clock" and value.strip() == "true":
                    cell.clocks.add(pin)


def project_settings():
    """Return the name prefix and the slow-corner libraries as synthesis reads them"""
    script = r"""
source flow/settings.tcl
source flow/eco_settings.tcl
puts $eco_prefix
foreach vt $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    puts [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macro_masters {
  puts $lib_dir/$macro.lib
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    if result.stderr.strip():
        raise SystemExit(f"eco_cones: reading the flow's settings failed: {result.stderr.strip()}")
    words = result.stdout.split()
    return words[0], words[1:]


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|([()\[\]{},;.:=#])"
    r"|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_bits = []
        self.widths = {}
        self.insts = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, based, name, number, punct, other = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif based:
            tokens.append(("const", based))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif punct:
            tokens.append(("p", punct))
        else:
            raise SystemExit(f"eco_cones: {path}: unexpected character {other!r}")
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * per_digit[base]
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(per_digit[base])
    width = int(size) if size else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "0")
    return ["const:" + ("x" if bit in "xz?" else bit) for bit in bits]


class Parser:
    def __init__(self, path):
        self.tokens = tokenize(path)
        self.at = 0
        self.netlist = Netlist(path)

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SystemExit(f"eco_cones: {self.netlist.path}: expected {value!r}, found {token[1]!r} "
                             f"at token {self.at}")
        self.at += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits("32'd" + value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return self.netlist.bits(value)
        raise SystemExit(f"eco_cones: {self.netlist.path}: unexpected {value!r} at token {self.at}")

    def declaration(self, keyword):
        width = self.range() if self.peek()[1] == "[" else None
        names = []
        while True:
            names.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break
        for name in names:
            if width:
                self.netlist.widths[name] = width
            if keyword in ("input", "output", "inout"):
                self.netlist.ports[name] = keyword

    def parse(self):
        netlist = self.netlist
        while self.peek()[1] != "module":
            if self.peek()[0] == "eof":
                raise SystemExit(f"eco_cones: {netlist.path}: no module")
            self.take()
        self.take("module")
        netlist.module = self.take()[1]
        depth = 0
        while True:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if value == ";" and depth == 0:
                break
        while self.peek()[1] != "endmodule":
            kind, value = self.peek()
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                right = right[-len(left):] if len(right) >= len(left) else ["const:0"] * (len(left) - len(right)) + right
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            elif kind == "id":
                self.instance()
            else:
                raise SystemExit(f"eco_cones: {netlist.path}: unexpected {value!r} at token {self.at}")
        for name, way in netlist.ports.items():
            for bit in netlist.bits(name):
                netlist.port_bits.append((bit, way))
        return netlist

    def instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.insts[name] = (cell, pins)


def pin_bits(pin, nets):
    """Name each bit of a pin connection, MSB first"""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - k}]", net) for k, net in enumerate(nets)]


def link(netlist, cells):
    """Find the driver and loads of every bit"""
    missing = sorted({cell for cell, _ in netlist.insts.values() if cell not in cells})
    if missing:
        raise SystemExit(f"eco_cones: {netlist.path}: no library cell for {', '.join(missing[:5])}")
    for bit, way in netlist.port_bits:
        if way == "input":
            netlist.drivers[bit] = ("port", bit)
    for name, (cell_name, pins) in netlist.insts.items():
        cell = cells[cell_name]
        for pin, nets in pins.items():
            way = cell.pins.get(pin)
            if way is None:
                raise SystemExit(f"eco_cones: {netlist.path}: {cell_name} has no pin {pin} ({name})")
            for bit_pin, net in pin_bits(pin, nets):
                if way == "output":
                    if net.startswith("const:"):
                        continue
                    if net in netlist.drivers:
                        raise SystemExit(f"eco_cones: {netlist.path}: {net} has several drivers")
                    netlist.drivers[net] = ("pin", name, bit_pin)
                else:
                    netlist.loads[net].append((name, bit_pin))


# Structural keys. Two nets get the same key only when their logic is the
# same gate for gate, up to the leaves: registers, macros and clock gates by
# instance and pin, input ports, constants. A gate is keyed by its function,
# not its size or threshold, with its swappable pins sorted. Buffers and
# inverter pairs are looked through, so that a fanout tree or a pushed
# inversion alone does not make a cone differ.

class Keys:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.items = []

    def intern(self, item):
        key = self.table.get(item)
        if key is None:
            key = self.table[item] = len(self.items)
            self.items.append(item)
        return key

    def leaf(self, netlist, net):
        """Return the leaf tuple of a net, the net it aliases, or None for a gate"""
        if net.startswith("const:"):
            return ("const", net[6:]), None
        if net in netlist.aliases:
            return None, netlist.aliases[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven",), None
        if driver[0] == "port":
            return ("port", driver[1]), None
        _, inst, pin = driver
        cell = self.cells[netlist.insts[inst][0]]
        if cell.state:
            return ("macro" if cell.macro else "reg", inst, pin), None
        if cell.constant() is not None:
            return ("const", cell.constant()), None
        return None, None

    def gate_inputs(self, netlist, inst):
        cell_name, pins = netlist.insts[inst]
        cell = self.cells[cell_name]
        inputs = []
        for pin in sorted(pins):
            if cell.pins[pin] == "input":
                inputs += pin_bits(pin, pins[pin])
        return cell, inputs

    def leaf_value(self, leaf):
        return self.intern(leaf)

    def gate_value(self, cell, pin, values):
        if cell.buffer_input() is not None:
            return values[cell.buffer_input()]
        if cell.inverter():
            child = self.items[values[cell.inputs()[0]]]
            if child[0] == "inv":
                return child[1]
            return self.intern(("inv", values[cell.inputs()[0]]))
        if not cell.tables:
            return self.intern(("cell", cell.name, pin, tuple(sorted(values.items()))))
        groups = []
        for group in cell.groups:
            blocks = sorted(tuple(sorted(values.get(member, -1) for member in members)) for members in group)
            groups.append(tuple(blocks))
        return self.intern(("gate", self.intern(cell.signature), pin, tuple(groups)))

    def compute(self, netlist, start, memo):
        """Value of one net, iteratively, with the values of its cone in memo"""
        stack = [start]
        active = set()
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            leaf, alias = self.leaf(netlist, net)
            if leaf is not None:
                memo[net] = self.leaf_value(leaf)
                stack.pop()
                continue
            if alias is not None:
                if alias in memo:
                    memo[net] = memo[alias]
                    stack.pop()
                else:
                    if net in active:
                        raise SystemExit(f"eco_cones: {netlist.path}: assign loop at {net}")
                    active.add(net)
                    stack.append(alias)
                continue
            _, inst, pin = netlist.drivers[net]
            cell, inputs = self.gate_inputs(netlist, inst)
            pending = [source for _, source in inputs if source not in memo]
            if pending:
                if net in active:
                    raise SystemExit(f"eco_cones: {netlist.path}: combinational loop through {inst}")
                active.add(net)
                stack.extend(pending)
                continue
            memo[net] = self.gate_value(cell, pin, {bit_pin: memo[source] for bit_pin, source in inputs})
            active.discard(net)
            stack.pop()
        return memo[start]


class Signatures(Keys):
    """Random simulation from leaves that match by name, to tell a changed
    function from restructured logic"""

    WIDTH = 1024

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return (1 << self.WIDTH) - 1 if leaf[1] == "1" else 0
        return random.Random(repr(leaf)).getrandbits(self.WIDTH)

    def gate_value(self, cell, pin, values):
        if pin not in cell.evaluate:
            raise SystemExit(f"eco_cones: no function for {cell.name}/{pin}")
        return eval(cell.evaluate[pin], {"__builtins__": {}}, values) & ((1 << self.WIDTH) - 1)


class Leaves(Keys):
    """A filter of the leaves that a cone reads, so that a cone that reads
    another register or port is told apart even where simulation misses it"""

    WIDTH = 4096

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return 0
        draw = random.Random("leaf" + repr(leaf))
        return sum(1 << draw.randrange(self.WIDTH) for _ in range(4))

    def gate_value(self, cell, pin, values):
        result = 0
        for value in values.values():
            result |= value
        return result


def endpoints(netlist, cells):
    """Map each endpoint (instance and pin, or port) to the net that feeds it"""
    result = {}
    for name, (cell_name, pins) in netlist.insts.items():
        cell = cells[cell_name]
        if not cell.state:
            continue
        for pin, nets in pins.items():
            if cell.pins[pin] != "input" or pin in cell.clocks:
                continue
            for bit_pin, net in pin_bits(pin, nets):
                result[(name, bit_pin)] = net
    for bit, way in netlist.port_bits:
        if way == "output":
            result[("port", bit)] = bit
    return result


def clock_port(netlist, cells, net):
    """Follow a clock net back through buffers to its port"""
    while True:
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell, inputs = Keys(cells).gate_inputs(netlist, driver[1])
        if cell.buffer_input() is None:
            return None
        net = inputs[0][1]


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists and write the ECO's edit list")
    parser.add_argument("old_netlist")
    parser.add_argument("new_netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--lib", action="append", help="Liberty file (default: the flow's slow corner)")
    parser.add_argument("--start", help="start layout's netlist: a new net whose function equals that of a gate output "
                        "there in simulation is read from that gate, not copied")
    parser.add_argument("--select", choices=("structure", "function"), default="structure",
                        help="copy every cone whose structure differs (default), or only the new ones and those whose function "
                             "differs in simulation, which the equivalence check must then prove")
    args = parser.parse_args()

    # Read the libraries and both netlists
    cells = {}
    prefix, libraries = project_settings()
    libraries = args.lib or libraries
    for path in libraries:
        read_liberty(path, cells)
    for cell in cells.values():
        cell.prepare()
    print(f"eco_cones: read {len(cells)} cells from {len(libraries)} libraries")
    old = Parser(args.old_netlist).parse()
    new = Parser(args.new_netlist).parse()

    # Give a register that synthesis mapped to another kind of flop, and so
    # named with another suffix, its name in the old netlist, because it is
    # the same register of the RTL and keeps its place in the database
    def source_name(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    old_only = collections.defaultdict(list)
    for name, (cell_name, _) in old.insts.items():
        if name not in new.insts and cells[cell_name].state and source_name(name) != name:
            old_only[source_name(name)].append(name)
    renamed = []
    for name in [name for name in new.insts if name not in old.insts]:
        matches = old_only.get(source_name(name), [])
        if source_name(name) != name and cells[new.insts[name][0]].state and len(matches) == 1:
            new.insts[matches[0]] = new.insts.pop(name)
            renamed.append((matches[0], name))
    for old_name, new_name in renamed:
        print(f"eco_cones: register {new_name} keeps its old name {old_name}")
    for netlist in (old, new):
        link(netlist, cells)
        print(f"eco_cones: {netlist.path}: {len(netlist.insts)} instances, {len(netlist.port_bits)} port bits, "
              f"{len(netlist.aliases)} assigned bits")
    if old.ports != new.ports or [w for w in old.port_bits] != [w for w in new.port_bits]:
        raise SystemExit("eco_cones: the ports differ, which a functional ECO cannot change")

    # Key every endpoint's cone in both netlists
    keys = Keys(cells)
    old_memo = {}
    new_memo = {}
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    old_keys = {end: keys.compute(old, net, old_memo) for end, net in old_ends.items()}
    new_keys = {end: keys.compute(new, net, new_memo) for end, net in new_ends.items()}

    def is_state(netlist, name):
        return cells[netlist.insts[name][0]].state

    old_state = {name for name in old.insts if is_state(old, name)}
    new_state = {name for name in new.insts if is_state(new, name)}
    for name in sorted(new_state - old_state):
        if not cells[new.insts[name][0]].flop:
            raise SystemExit(f"eco_cones: new {new.insts[name][0]} {name} is not a register")
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)
    remastered = sorted(name for name in new_state & old_state if old.insts[name][0] != new.insts[name][0])

    # Changed endpoints: new ones, and those whose key differs
    changed = []
    for end in sorted(new_ends):
        if end[0] != "port" and end[0] in added:
            changed.append(end)
        elif end not in old_keys:
            raise SystemExit(f"eco_cones: endpoint {end[0]}/{end[1]} has no match in the old netlist")
        elif old_keys[end] != new_keys[end]:
            changed.append(end)

    # Tell changed functions from restructured logic by simulation. A cone
    # that reads other leaves with the same function in every pattern holds
    # redundant logic that synthesis placed differently, so it is left as
    # placed, and the equivalence proof of the ECO's netlist must show it.
    differing = []
    leaves_only = []
    functions = Signatures(cells), {}, {}
    leaves = Leaves(cells), {}, {}

    def differs(test, end):
        check, old_values, new_values = test
        return check.compute(old, old_ends[end], old_values) != check.compute(new, new_ends[end], new_values)

    def new_leaves(net):
        """Return the registers that a cone of the new netlist reads and the
        old netlist does not have"""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            while net in new.aliases:
                net = new.aliases[net]
            if net in seen:
                continue
            seen.add(net)
            leaf, _ = keys.leaf(new, net)
            if leaf is not None:
                if leaf[0] in ("reg", "macro") and leaf[1] in added:
                    found.add(leaf[1])
                continue
            _, inst, _ = new.drivers[net]
            _, inputs = keys.gate_inputs(new, inst)
            stack.extend(input_net for _, input_net in inputs)
        return found

    # A cone that reads a new register has changed even where the patterns
    # never select it, as a read of the new register's address does
    for end in changed:
        if end[0] in added or differs(functions, end):
            differing.append(end)
        elif differs(leaves, end):
            if new_leaves(new_ends[end]):
                differing.append(end)
            else:
                leaves_only.append(end)
    restructured = len(changed) - len(differing)
    if args.select == "function":
        changed = differing

    # Index the outputs of the start layout's gates by their simulated
    # function and the leaves they read. A copied cone then stops at a net
    # that such a gate already drives, such as the core's reset term, which
    # the start layout has buffered across the block, and the equivalence
    # proof of the ECO's netlist shows the match. The index is taken from the
    # layout's own netlist, because its repair moves inversions between the
    # gates of a buffered net, so a gate of the synthesized netlist can drive
    # the complement there.
    reuse = {}
    if args.start:
        start = Parser(args.start).parse()
        physical = sorted({cell for cell, _ in start.insts.values() if cell not in cells})
        start.insts = {name: inst for name, inst in start.insts.items() if inst[0] in cells}
        link(start, cells)
        print(f"eco_cones: {start.path}: {len(start.insts)} instances, without the physical cells {', '.join(physical)}")
        check, _, _ = functions
        support, _, _ = leaves
        start_values = {}
        start_leaves = {}
        for net, driver in start.drivers.items():
            if driver[0] != "pin" or cells[start.insts[driver[1]][0]].state:
                continue
            value = check.compute(start, net, start_values)
            if value in (0, (1 << Signatures.WIDTH) - 1):
                continue
            key = (value, support.compute(start, net, start_leaves))
            reuse.setdefault(key, (driver[1], driver[2]))
        print(f"eco_cones: indexed {len(reuse)} gate outputs of the start layout")
    reused = {}

    # Take the gates of the changed cones, each once
    gates = {}
    internal = {}
    connections = []
    pending = []
    used_names = set()

    def unique(base):
        name = base
        count = 1
        while name in used_names:
            count += 1
            name = f"{base}_{count}"
        used_names.add(name)
        return name

    def source(net):
        """Return the edit list's source of a net, copying its cone"""
        while net in new.aliases:
            net = new.aliases[net]
        leaf, _ = keys.leaf(new, net)
        if leaf is not None:
            if leaf[0] == "undriven":
                raise SystemExit(f"eco_cones: net {net} of a changed cone has no driver")
            if leaf[0] == "const":
                if leaf[1] not in ("0", "1"):
                    raise SystemExit(f"eco_cones: net {net} of a changed cone is x")
                return ("const", leaf[1], "-")
            if leaf[0] == "port":
                return ("port", leaf[1], "-")
            return leaf
        if net not in internal and reuse:
            check, _, new_values = functions
            support, _, new_leaves = leaves
            key = (check.compute(new, net, new_values), support.compute(new, net, new_leaves))
            if key in reuse:
                reused[net] = reuse[key]
                return ("gate",) + reuse[key]
        if net not in internal:
            internal[net] = unique(prefix + "n" + safe(net))
            pending.append(net)
        return ("net", internal[net], "-")

    sources = []
    for end in changed:
        sources.append((end, source(new_ends[end])))
        while pending:
            net = pending.pop()
            _, inst, pin = new.drivers[net]
            if inst not in gates:
                gates[inst] = unique(prefix + safe(inst))
                _, inputs = keys.gate_inputs(new, inst)
                for bit_pin, input_net in inputs:
                    connections.append((gates[inst], bit_pin) + source(input_net))
            connections.append((gates[inst], pin, "net", internal[net], "-"))
    changed = sources
    connections = sorted(set(connections))

    # Clock of each new register
    flops = []
    for name in added:
        cell_name, pins = new.insts[name]
        cell = cells[cell_name]
        clock_pins = sorted(cell.clocks)
        if len(clock_pins) != 1:
            raise SystemExit(f"eco_cones: new register {name} has clock pins {clock_pins}")
        nets = pins.get(clock_pins[0], [])
        port = clock_port(new, cells, nets[0]) if len(nets) == 1 else None
        if port not in ("clk", "hclk"):
            raise SystemExit(f"eco_cones: new register {name} is clocked from {nets}, not from clk or hclk")
        flops.append((name, cell_name, clock_pins[0], port))

    # Write the edit list
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "cells.tsv"), "w") as handle:
        handle.write("instance\tmaster\tkind\tclock_pin\tclock\n")
        for name, cell_name, clock_pin, port in flops:
            handle.write(f"{name}\t{cell_name}\tregister\t{clock_pin}\t{port}\n")
        for inst, name in sorted(gates.items(), key=lambda item: item[1]):
            handle.write(f"{name}\t{new.insts[inst][0]}\tgate\t-\t-\n")
    with open(os.path.join(args.out_dir, "connections.tsv"), "w") as handle:
        handle.write("instance\tpin\tkind\tsource\tsource_pin\n")
        for row in connections:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(args.out_dir, "endpoints.tsv"), "w") as handle:
        handle.write("instance\tpin\tkind\tsource\tsource_pin\tstatus\n")
        for (inst, pin), end_source in changed:
            status = "new" if inst in added else "changed"
            handle.write("\t".join((inst, pin) + end_source + (status,)) + "\n")
    with open(os.path.join(args.out_dir, "removed.tsv"), "w") as handle:
        handle.write("instance\tmaster\n")
        for name in removed:
            handle.write(f"{name}\t{old.insts[name][0]}\n")

    # Summarize
    changed_ports = [end for end, _ in changed if end[0] == "port"]
    changed_regs = sorted({end[0] for end, _ in changed if end[0] != "port" and end[0] not in added})
    old_gates = sum(1 for name in old.insts if name not in old_state)
    lines = [
        f"old netlist: {len(old.insts)} instances, {len(old_state)} registers, macros and clock gates",
        f"new netlist: {len(new.insts)} instances, {len(new_state)} registers, macros and clock gates",
        f"endpoints: {len(old_ends)} old, {len(new_ends)} new, {len(changed)} changed",
        f"changed endpoints: {len(changed) - len(changed_ports)} pins of {len(changed_regs) + len(added)} "
        f"registers and macros, {len(changed_ports)} output ports",
        f"registers: {len(added)} new, {len(removed)} removed, {len(changed_regs)} existing with a new cone, "
        f"{len(remastered)} with another master (kept as placed)",
        f"functions: {len(differing)} endpoints are new or differ in {Signatures.WIDTH} random patterns, "
        f"{restructured} more are restructured alone, {len(leaves_only)} of them reading other leaves "
        f"({args.select} selects the cones to copy)",
        f"gates to copy: {len(gates)} of {len(new.insts) - len(new_state)} in the new netlist "
        f"({old_gates} in the old), {len(internal)} nets, {len(connections)} connections",
        f"gates of the start layout read in place of a copy: {len(set(reused.values()))}, for {len(reused)} nets of the new netlist",
    ]
    with open(os.path.join(args.out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for end in differing:
            handle.write(f"function {end[0]} {end[1]}\n")
        for end in leaves_only:
            handle.write(f"leaves {end[0]} {end[1]}\n")
        for name in changed_regs:
            handle.write(f"changed {name}\n")
        for end in changed_ports:
            handle.write(f"changed port {end[1]}\n")
        for name in added:
            handle.write(f"new {name}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
        for net, (inst, pin) in sorted(reused.items()):
            handle.write(f"reused {inst}/{pin} for {net}\n")
    for line in lines:
        print("eco_cones: " + line)
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added)} registers new, {len(removed)} removed, "
          f"{len(gates)} gates to copy")


if __name__ == "__main__":
    main()
