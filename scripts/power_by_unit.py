#!/usr/bin/env python3
# Workload power of a sign-off run by unit, with the clock gating estimate when load rates are given
# python3 scripts/power_by_unit.py SIGNOFF_DIR --limits LIMITS_TOML [--rates RATES_TSV] [--target-mw MW]

import argparse
import gzip
import json
import re
import statistics
import sys
import tomllib
from collections import defaultdict

# Units in the order of the data flow; a unit that is not listed follows them by name.
UNIT_ORDER = [
    "u_core_reset", "u_regp_reset", "u_hdr_rx", "u_convert", "u_parse", "u_hash", "u_ctx",
    "u_flow_table.u_arbiter", "u_flow_table.g_way[0]", "u_flow_table.g_way[1]",
    "u_flow_table.g_way[2]", "u_flow_table.g_way[3]", "u_flow_table.g_way[4]",
    "u_flow_table.g_way[5]", "u_flow_table.g_way[6]", "u_flow_table.u_hit_select",
    "u_flow_table.u_insert", "u_flow_table.u_aging", "u_flow_table", "u_marker", "u_result",
    "u_miss", "u_regport", "kluang_ifc",
]
# The flow table is split one level further down, each way on its own.
SPLIT = {"u_flow_table"}

CLOCK_TREE = "clock tree, several units"
PORTS = "port buffers"
COMMON = "logic of several units"
PHYSICAL = "fill and taps"
ADDED = "macro figure added"

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = {
    "power_mw": "total", "internal_power_mw": "internal", "switching_power_mw": "switching",
    "leakage_power_mw": "leakage", "clock_power_mw": "clock", "sequential_power_mw": "sequential",
    "combinational_power_mw": "combinational", "macro_power_mw": "macro",
}
# Report figures are compared within 0.01 mW.
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in SPLIT and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def unit_key(unit):
    if unit in UNIT_ORDER:
        return (0, UNIT_ORDER.index(unit), unit)
    return (1, 0, unit)


# Liberty: pin directions and the kind of each cell
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|clock|clock_gate_clock_pin|clock_gate_enable_pin|"
                           r"clock_gate_out_pin|clock_gating_integrated_cell)\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            raise Failure("Liberty %s can't be read: %s" % (path, error))
        with handle:
            depth = 0
            cell = None
            cell_level = pin_level = 0
            pin = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell" and cell is None:
                        cell = cells.setdefault(name.strip(), {
                            "pins": {}, "clock_pins": set(), "sequential": False, "gate": {},
                            "macro": False})
                        cell_level = depth + 1
                    elif cell is not None and depth == cell_level:
                        if kind in ("pin", "bus"):
                            pin = name.strip()
                            pin_level = depth + 1
                        elif kind in ("ff", "latch"):
                            cell["sequential"] = True
                        elif kind == "memory":
                            cell["macro"] = True
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if key == "clock_gating_integrated_cell" and depth == cell_level:
                            cell["gate"]["kind"] = value
                        elif pin and depth == pin_level:
                            if key == "direction":
                                cell["pins"][pin] = value
                            elif key == "clock" and value == "true":
                                cell["clock_pins"].add(pin)
                            elif key.startswith("clock_gate_") and value == "true":
                                cell["gate"][key[len("clock_gate_"):-len("_pin")]] = pin
                depth += line.count("{") - line.count("}")
                if pin and depth < pin_level:
                    pin = None
                if cell is not None and depth < cell_level:
                    cell = None
        if depth != 0:
            raise Failure("Liberty %s ends inside a group" % path)
    for name, cell in cells.items():
        if cell["gate"] and not {"kind", "clock", "enable", "out"} <= set(cell["gate"]):
            raise Failure("clock gate %s lacks a clock, enable or output pin in Liberty" % name)
    return cells


# Structural Verilog: one flat module of cell instances
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                   r"(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])", re.S)


def tokenize(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("netlist %s can't be read: %s" % (path, error))
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            tokens.append(match.group(match.lastindex))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure("%s line %d can't be parsed: %r" % (path, line, text[position:position + 40]))
    return tokens


def constant_bits(literal):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", literal)
    if not match:
        value, width = int(literal), 32
    else:
        width = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    """Cells with their pins' nets, bit by bit, and the module's ports."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        self.tokens = tokenize(path)
        self.index = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.index - 6):self.index + 6])
        raise Failure("%s: %s, near: %s" % (self.path, message, near))

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, token):
        if self.next() != token:
            self.fail("%r expected" % token)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def name(self):
        token = self.next()
        if token[0] == "\\":
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail("name expected")
        return token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.next() != "module":
                self.fail("module expected")
            modules += 1
            self.name()
            if self.peek() == "(":
                self.next()
                while self.peek() != ")":
                    if self.peek() in ("input", "output", "inout"):
                        self.fail("ANSI port lists are not read")
                    self.next()
                self.next()
            self.expect(";")
            while True:
                token = self.next()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(token)
                elif token == "assign":
                    self.assignment()
                else:
                    self.index -= 1
                    self.instance()
        if modules != 1:
            raise Failure("%s holds %d modules, a flat netlist has one" % (self.path, modules))

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.name()
            if bits is not None:
                self.ranges[name] = bits
            for bit in (["%s[%d]" % (name, index) for index in bits] if bits is not None else [name]):
                if kind != "wire":
                    self.ports[bit] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.fail("',' or ';' expected in a declaration")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail("',' or '}' expected in a concatenation")
        if token is not None and re.match(r"\d|'", token):
            return constant_bits(self.next())
        name = self.name()
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if name in self.ranges:
            return ["%s[%d]" % (name, index) for index in self.ranges[name]]
        return [name]

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail("assignment of %d bits to %d" % (len(right), len(left)))
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameters on cell %s are not read" % master)
        name = self.name()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.next()
        self.expect(";")
        if name in self.cells:
            self.fail("instance %s appears twice" % name)
        self.cells[name] = (master, pins)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise Failure("%s: assignments loop at %s" % (self.path, bit))
        return bit


def escape(name):
    """An instance or net name as Verilog writes it."""
    if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


class Design:
    """A netlist read against Liberty: drivers and loads of every net, registers, gates, clocks."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            cell = liberty.get(master)
            if cell is None:
                raise Failure("cell %s of %s is in no Liberty file given" % (master, name))
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise Failure("pin %s of %s (%s) is not in its Liberty cell" % (pin, name, master))
                for bit in bits:
                    bit = netlist.resolve(bit)
                    if direction == "output":
                        if bit in self.driver:
                            raise Failure("net %s has two drivers, %s and %s" % (
                                bit, self.driver[bit][0], name))
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def master(self, name):
        return self.netlist.cells[name][0]

    def cell(self, name):
        return self.liberty[self.master(name)]

    def is_register(self, name):
        cell = self.cell(name)
        return cell["sequential"] and not cell["gate"]

    def is_gate(self, name):
        return bool(self.cell(name)["gate"])

    def is_macro(self, name):
        return self.cell(name)["macro"]

    def is_buffer(self, name):
        directions = sorted(self.cell(name)["pins"].values())
        return directions == ["input", "output"]

    def pin_bit(self, name, pin):
        bits = self.netlist.cells[name][1].get(pin, [])
        if len(bits) != 1:
            raise Failure("%s.%s is connected to %d nets" % (name, pin, len(bits)))
        return self.netlist.resolve(bits[0])

    def input_bits(self, name):
        master, pins = self.netlist.cells[name]
        cell = self.liberty[master]
        return [self.netlist.resolve(bit) for pin, bits in pins.items()
                if cell["pins"][pin] != "output" for bit in bits]

    def output_bits(self, name):
        master, pins = self.netlist.cells[name]
        cell = self.liberty[master]
        return [self.netlist.resolve(bit) for pin, bits in pins.items()
                if cell["pins"][pin] == "output" for bit in bits]

    def clock_sinks(self):
        """Clock pins of registers, macros and clock gates, as (instance, pin)."""
        sinks = []
        for name, (master, pins) in self.netlist.cells.items():
            cell = self.liberty[master]
            if cell["gate"]:
                sinks.append((name, cell["gate"]["clock"]))
            elif cell["sequential"] or cell["macro"]:
                sinks += [(name, pin) for pin in cell["clock_pins"] if pin in pins]
        return sinks

    def trace_clocks(self):
        """The clock network, back from every clock pin to an input port, and each sink's port."""
        roots = {}
        sinks = {}
        for name, pin in self.clock_sinks():
            path = []
            bit = self.pin_bit(name, pin)
            source = None
            while bit in self.driver:
                cell = self.driver[bit][0]
                if cell in roots:
                    source = roots[cell]
                    break
                path.append(cell)
                if self.is_gate(cell):
                    bit = self.pin_bit(cell, self.cell(cell)["gate"]["clock"])
                elif self.is_buffer(cell):
                    bit = self.input_bits(cell)[0]
                else:
                    raise Failure("clock pin %s.%s is driven through %s (%s), which is neither a buffer "
                                  "nor a clock gate" % (name, pin, cell, self.master(cell)))
                if len(path) > 200:
                    raise Failure("clock path of %s.%s does not end" % (name, pin))
            if source is None:
                if self.netlist.ports.get(bit) != "input":
                    raise Failure("clock pin %s.%s is fed from %s, which is no input port" % (name, pin, bit))
                source = bit
            for cell in path:
                roots[cell] = source
            if self.is_gate(name):
                roots[name] = source
            sinks[(name, pin)] = source
        return roots, sinks


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("%s can't be read: %s" % (path, error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise Failure("%s does not begin with the header %s" % (path, " ".join(TSV_HEADER)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure("%s line %d can't be parsed: %r" % (path, number, line[:80]))
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                raise Failure("%s line %d: the parts do not add up to the total" % (path, number))
            if fields[0] in power:
                raise Failure("%s line %d: %s appears twice" % (path, number, fields[0]))
            power[fields[0]] = (fields[1], values)
    if not power:
        raise Failure("%s holds no instances" % path)
    return power


def read_activity(path):
    """Toggle density (per second) of each instance pin."""
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("%s can't be read: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            match = line_form.match(line.rstrip("\n"))
            if not match and line.startswith("foreach ") and activity:
                # The figures end where the loop that hands them to the timer begins.
                if "sta::set_power_pin_activity" not in line + handle.read():
                    raise Failure("%s line %d: the figures are never applied" % (path, number))
                break
            if not match:
                raise Failure("%s line %d can't be parsed: %r" % (path, number, line[:80]))
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise Failure("%s line %d can't be parsed: %r" % (path, number, line[:80]))
    return activity


def read_libraries(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("%s can't be read: %s" % (path, error))
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure("%s names no Liberty files" % path)
    return re.findall(r'"([^"]+)"', match.group(1))


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure("%s can't be read: %s" % (path, error))
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise Failure("%s has no [power] macro_mw figures" % path)
    return figures


def read_rates(path):
    rates = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("%s can't be read: %s" % (path, error))
    with handle:
        if handle.readline().rstrip("\n").split("\t") != ["register", "gate", "rate"]:
            raise Failure("%s does not begin with the header register gate rate" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                rate = float(fields[2])
                if not 0.0 <= rate <= 1.0:
                    raise ValueError
            except ValueError:
                raise Failure("%s line %d can't be parsed: %r" % (path, number, line[:80]))
            rates[fields[0]] = (fields[1], rate)
    if not rates:
        raise Failure("%s holds no registers" % path)
    return rates


def mw(watts):
    return watts * 1e3


def account(folder, limits_path):
    report_path = folder + "/report.json"
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure("%s can't be read: %s" % (report_path, error))
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure("%s has no figure %s" % (report_path, key))
    if not figures.get("workload_ns"):
        raise Failure("%s has no figure workload_ns" % report_path)
    macro_mw = read_limits(limits_path)

    liberty = read_liberty(read_libraries(folder + "/power/power.tcl"))
    netlist = Netlist(folder + "/layout/final.v")
    design = Design(netlist, liberty)
    power = read_power(folder + "/power/instances.tsv")
    activity = read_activity(folder + "/activity/activity.tcl")

    # Every cell of the netlist has a power line, and every other line is a physical cell at zero.
    cells = netlist.cells
    missing = [name for name in cells if name not in power]
    if missing:
        raise Failure("%d cells of the netlist have no power line, %s first" % (len(missing), missing[0]))
    for name in power:
        if name not in cells and power[name][1][3] != 0.0:
            raise Failure("%s has power but is not in the netlist" % name)
    for name, (master, _) in cells.items():
        if power[name][0] != master:
            raise Failure("%s is %s in the netlist and %s in the power table" % (
                name, master, power[name][0]))

    # Clock network
    network, root = design.trace_clocks()
    frequency = {}
    for port in sorted(set(root.values())):
        if port not in activity:
            raise Failure("clock %s has no activity" % port)
        frequency[port] = activity[port] / 2.0

    # Units of registers and macros by path, and of clock cells by the sinks below them
    unit = {}
    for name in cells:
        if name not in network and (design.is_register(name) or design.is_macro(name)):
            unit[name] = unit_of(name) or "kluang_ifc"
    below = {}

    def sink_units(cell):
        if cell not in below:
            units = set()
            for bit in design.output_bits(cell):
                for load, pin in design.loads[bit]:
                    if (load, pin) in root and not design.is_gate(load):
                        units.add(unit[load])
                    elif (load, pin) in root or load in network and design.is_buffer(load):
                        units |= sink_units(load)
            below[cell] = units
        return below[cell]

    sys.setrecursionlimit(10000)
    for cell in network:
        units = sink_units(cell)
        if design.is_gate(cell):
            unit[cell] = unit_of(cell) or (next(iter(units)) if len(units) == 1 else CLOCK_TREE)

    # Port buffers: one input and one output, straight from an input port or onto an output port
    ports = netlist.ports
    port_buffers = set()
    for name in cells:
        if name in network or name in unit or not design.is_buffer(name):
            continue
        if any(ports.get(bit) == "input" for bit in design.input_bits(name)) or any(
                ports.get(bit) == "output" for bit in design.output_bits(name)):
            port_buffers.add(name)

    # Every other cell belongs to the unit whose registers, macros or gates it reaches through other
    # unnamed cells, and where that is several units, to the unit whose registers feed it.
    names = sorted({value for value in unit.values() if value != CLOCK_TREE}, key=unit_key)
    bit_of = {name: 1 << index for index, name in enumerate(names)}

    def reach(start, links, memo):
        stack = [start]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            pending = [link for link in links(current)
                       if link not in unit and link not in network and link not in memo
                       and link not in visiting]
            if pending and current not in visiting:
                visiting.add(current)
                stack.extend(pending)
                continue
            found = 0
            for link in links(current):
                if link in unit:
                    found |= bit_of.get(unit[link], 0)
                elif link not in network:
                    found |= memo.get(link, 0)
            memo[current] = found
            visiting.discard(current)
            stack.pop()
        return memo[start]

    def fanout(name):
        return [load for bit in design.output_bits(name) for load, _ in design.loads[bit]]

    def fanin(name):
        return [design.driver[bit][0] for bit in design.input_bits(name) if bit in design.driver]

    forward = {}
    backward = {}
    logic = {}
    for name in cells:
        if name in unit or name in network or name in port_buffers:
            continue
        found = reach(name, fanout, forward)
        if bin(found).count("1") != 1:
            found = reach(name, fanin, backward) or found
        logic[name] = names[found.bit_length() - 1] if bin(found).count("1") == 1 else COMMON

    # Register clock pins: the internal power of a register of the same cell and clock whose
    # output never toggles in the workload
    register_clock = {}
    for (name, pin), port in root.items():
        if design.is_register(name):
            register_clock[name] = port
    unclocked = [name for name in cells if design.is_register(name) and name not in register_clock]
    if unclocked:
        raise Failure("%d registers have no clock, %s first" % (len(unclocked), unclocked[0]))
    still = defaultdict(list)
    for name, port in register_clock.items():
        outputs = [pin for pin, direction in design.cell(name)["pins"].items() if direction == "output"]
        densities = [activity.get(name + "." + pin) for pin in outputs if pin in cells[name][1]]
        if not densities or None in densities:
            raise Failure("register %s has no activity on its output" % name)
        if not any(densities):
            still[(cells[name][0], port)].append(power[name][1][0])
    clock_pin = {}
    for name, port in register_clock.items():
        key = (cells[name][0], port)
        if not still[key]:
            still[key] = [min(power[other][1][0] for other, other_port in register_clock.items()
                              if (cells[other][0], other_port) == key)]
        clock_pin[name] = statistics.median(still[key])

    # Leaf share: the power of the clock cell that drives a clock pin, spread over its loads
    leaf = {}
    for (name, pin) in root:
        bit = design.pin_bit(name, pin)
        leaf[name] = power[design.driver[bit][0]][1][3] / len(design.loads[bit]) if bit in design.driver else 0.0

    # Table, in the sign-off's groups: clock network, registers, macros, and the rest
    rows = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(float)
    for name, (master, values) in power.items():
        for index, key in enumerate(("internal", "switching", "leakage")):
            groups[key] += values[index]
        if name not in cells:
            rows[PHYSICAL]["cells"] += 1
            groups["combinational"] += values[3]
        elif name in network:
            if design.is_gate(name):
                rows[unit[name]]["gates"] += 1
                rows[unit[name]]["gate_power"] += values[3]
            else:
                owner = next(iter(below[name])) if len(below[name]) == 1 else CLOCK_TREE
                rows[owner]["tree"] += values[3]
            groups["clock"] += values[3]
        elif design.is_register(name):
            row = rows[unit[name]]
            row["registers"] += 1
            row["reg_internal"] += values[0]
            row["reg_switching"] += values[1]
            row["reg_leakage"] += values[2]
            row["clock_pins"] += clock_pin[name]
            groups["sequential"] += values[3]
        elif design.is_macro(name):
            if master not in macro_mw:
                raise Failure("macro %s has no figure in the limits" % master)
            rows[unit[name]]["macros"] += 1
            rows[unit[name]]["macro_power"] += values[3]
            groups["macro"] += values[3]
            groups["added"] += macro_mw[master] / 1e3
        else:
            rows[PORTS if name in port_buffers else logic[name]]["other"] += values[3]
            groups["combinational"] += values[3]
    rows[ADDED]["macro_power"] = groups["added"]
    groups["total"] = groups["internal"] + groups["switching"] + groups["leakage"] + groups["added"]
    groups["macro"] += groups["added"]

    return {
        "figures": figures, "groups": groups, "rows": rows, "design": design, "unit": unit,
        "clock_pin": clock_pin, "leaf": leaf, "register_clock": register_clock, "power": power,
        "activity": activity, "network": network, "frequency": frequency, "root": root,
    }


def print_account(result, folder):
    rows = result["rows"]
    print("Workload power by unit, in mW, from %s (a workload of %.0f ns)" % (
        folder, result["figures"]["workload_ns"]))
    print("clk_pins is the registers' internal power as it would be with their outputs still.")
    print()
    head = ("%-26s %6s %8s %8s %8s %8s %6s %7s %7s %8s %6s %8s %8s" % (
        "unit", "regs", "reg_int", "reg_sw", "reg_leak", "clk_pins", "gates", "gate_mw", "tree",
        "other", "macros", "macro_mw", "total"))
    print(head)
    print("-" * len(head))
    order = sorted([name for name in rows if name not in (CLOCK_TREE, PORTS, COMMON, PHYSICAL, ADDED)],
                   key=unit_key) + [CLOCK_TREE, PORTS, COMMON, PHYSICAL, ADDED]
    totals = defaultdict(float)
    for name in order:
        row = rows.get(name)
        if row is None:
            continue
        total = (row["reg_internal"] + row["reg_switching"] + row["reg_leakage"] + row["gate_power"]
                 + row["tree"] + row["other"] + row["macro_power"])
        for key, value in list(row.items()):
            totals[key] += value
        totals["total"] += total
        print("%-26s %6d %8.3f %8.3f %8.3f %8.3f %6d %7.3f %7.3f %8.3f %6d %8.3f %8.3f" % (
            name, row["registers"], mw(row["reg_internal"]), mw(row["reg_switching"]),
            mw(row["reg_leakage"]), mw(row["clock_pins"]), row["gates"], mw(row["gate_power"]),
            mw(row["tree"]), mw(row["other"]), row["macros"], mw(row["macro_power"]), mw(total)))
    print("-" * len(head))
    print("%-26s %6d %8.3f %8.3f %8.3f %8.3f %6d %7.3f %7.3f %8.3f %6d %8.3f %8.3f" % (
        "total", totals["registers"], mw(totals["reg_internal"]), mw(totals["reg_switching"]),
        mw(totals["reg_leakage"]), mw(totals["clock_pins"]), totals["gates"], mw(totals["gate_power"]),
        mw(totals["tree"]), mw(totals["other"]), totals["macros"], mw(totals["macro_power"]),
        mw(totals["total"])))
    if rows.get(PHYSICAL):
        print("%s: %d cells" % (PHYSICAL, rows[PHYSICAL]["cells"]))
    for port, hertz in sorted(result["frequency"].items()):
        count = sum(1 for value in result["register_clock"].values() if value == port)
        print("clock %s: %.4f GHz, %d registers" % (port, hertz / 1e9, count))
    print()

    # Against the sign-off report
    figures = result["figures"]
    groups = result["groups"]
    faults = 0
    print("%-14s %10s %10s" % ("figure", "table", "report"))
    for key, group in FIGURES.items():
        ours = mw(groups[group])
        theirs = figures[key]
        verdict = "PASS" if abs(ours - theirs) <= TOLERANCE_MW else "FAIL"
        faults += verdict == "FAIL"
        print("%s %-14s %10.3f %10.3f" % (verdict, group, ours, theirs))
    return faults


def estimate(result, rates_path, target_mw):
    design = result["design"]
    unit = result["unit"]
    power = result["power"]
    activity = result["activity"]
    rates = read_rates(rates_path)

    unknown = [name for name in rates if name not in result["register_clock"]]
    if unknown:
        raise Failure("%d gated registers are not registers of the sign-off netlist, %s first" % (
            len(unknown), unknown[0]))

    # A gate's own energy in a clock cycle against its load rate, fitted over the clock gates of the
    # sign-off run. Its output net is left out, because it is the leaf net below it.
    frequency = result["frequency"]
    gate_root = {}
    for (name, pin), port in result["root"].items():
        if design.is_gate(name):
            gate_root[name] = port
    samples = []
    for name in result["network"]:
        if not design.is_gate(name):
            continue
        pins = design.cell(name)["gate"]
        clock = activity.get(name + "." + pins["clock"])
        out = activity.get(name + "." + pins["out"])
        if not clock or out is None:
            raise Failure("clock gate %s has no activity on its clock or output" % name)
        values = power[name][1]
        samples.append((out / clock, (values[0] + values[2]) / frequency[gate_root[name]]))
    if len(samples) < 2 or len({round(rate, 3) for rate, _ in samples}) < 2:
        raise Failure("too few clock gates in the sign-off run to fit a gate's power")
    mean_rate = statistics.fmean(rate for rate, _ in samples)
    mean_power = statistics.fmean(value for _, value in samples)
    slope = (sum((rate - mean_rate) * (value - mean_power) for rate, value in samples)
             / sum((rate - mean_rate) ** 2 for rate, _ in samples))
    base = mean_power - slope * mean_rate

    gates = defaultdict(list)
    for register, (gate, rate) in rates.items():
        gates[gate].append(register)
    gate_rate = {}
    gate_unit = {}
    gate_hertz = {}
    for gate, registers in gates.items():
        values = {rates[register][1] for register in registers}
        if len(values) != 1:
            raise Failure("gate %s has registers with different rates" % gate)
        gate_rate[gate] = values.pop()
        gate_hertz[gate] = frequency[result["register_clock"][registers[0]]]
        count = defaultdict(int)
        for register in registers:
            count[unit[register]] += 1
        gate_unit[gate] = max(sorted(count), key=lambda name: count[name])

    rows = defaultdict(lambda: defaultdict(float))
    for register, (gate, rate) in rates.items():
        row = rows[unit[register]]
        row["bits"] += 1
        row["weighted"] += rate
        row["pins"] += result["clock_pin"][register]
        row["pin_saving"] += result["clock_pin"][register] * (1.0 - rate)
        row["leaf_saving"] += result["leaf"][register] * (1.0 - rate)
    for gate, rate in gate_rate.items():
        row = rows[gate_unit[gate]]
        row["gates"] += 1
        row["gate_cost"] += (base + slope * rate) * gate_hertz[gate]

    # Enable multiplexers: the cell that drives a gated register's D input and reads its output.
    # Without it the data net drives D instead, so the cell and its output net are what goes, with
    # the buffers and inverters that serve nothing but such cells.
    muxes = {}
    for register in rates:
        outputs = set(design.output_bits(register))
        bit = design.pin_bit(register, "D") if "D" in design.cell(register)["pins"] else None
        if bit not in design.driver:
            continue
        driver = design.driver[bit][0]
        feeds = set(design.input_bits(driver))
        for source in list(feeds):
            if source in design.driver and design.is_buffer(design.driver[source][0]):
                feeds |= set(design.input_bits(design.driver[source][0]))
        if outputs & feeds and driver not in result["network"]:
            muxes[driver] = unit[register]
    serving = {}
    candidates = [name for name in design.netlist.cells
                  if design.is_buffer(name) and name not in result["network"] and name not in muxes]
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in serving:
                continue
            loads = [load for bit in design.output_bits(name) for load, _ in design.loads[bit]]
            if loads and all(load in muxes or load in serving for load in loads):
                serving[name] = muxes.get(loads[0]) or serving[loads[0]]
                changed = True
    for name, owner in muxes.items():
        rows[owner]["muxes"] += 1
        rows[owner]["mux_power"] += power[name][1][3]
    for name, owner in serving.items():
        rows[owner]["mux_buffers"] += power[name][1][3]

    print()
    print("Clock gating estimate, in mW, from the load rates in %s" % rates_path)
    print("A gate's own energy: %.3f fJ + %.3f fJ x its load rate a cycle (fitted over %d gates of the run)" % (
        base * 1e15, slope * 1e15, len(samples)))
    print()
    head = "%-26s %6s %6s %6s %8s %8s %8s %8s %8s | %6s %8s %8s" % (
        "unit", "bits", "gates", "rate", "clk_pins", "pins_sv", "leaf_sv", "gates_mw", "saving",
        "muxes", "mux_mw", "buf_mw")
    print(head)
    print("-" * len(head))
    totals = defaultdict(float)
    for name in sorted(rows, key=unit_key):
        row = rows[name]
        saving = row["pin_saving"] + row["leaf_saving"] - row["gate_cost"]
        for key, value in list(row.items()):
            totals[key] += value
        totals["saving"] += saving
        print("%-26s %6d %6d %6.3f %8.3f %8.3f %8.3f %8.3f %8.3f | %6d %8.3f %8.3f" % (
            name, row["bits"], row["gates"], row["weighted"] / max(row["bits"], 1), mw(row["pins"]),
            mw(row["pin_saving"]), mw(row["leaf_saving"]), mw(row["gate_cost"]), mw(saving),
            row["muxes"], mw(row["mux_power"]), mw(row["mux_buffers"])))
    print("-" * len(head))
    print("%-26s %6d %6d %6.3f %8.3f %8.3f %8.3f %8.3f %8.3f | %6d %8.3f %8.3f" % (
        "total", totals["bits"], totals["gates"], totals["weighted"] / totals["bits"],
        mw(totals["pins"]), mw(totals["pin_saving"]), mw(totals["leaf_saving"]),
        mw(totals["gate_cost"]), mw(totals["saving"]), totals["muxes"], mw(totals["mux_power"]),
        mw(totals["mux_buffers"])))
    multiplexers = totals["mux_power"] + totals["mux_buffers"]
    print("Rough estimate, not in the saving: the enable multiplexers and the buffers that serve only "
          "them draw %.2f mW." % mw(multiplexers))
    if target_mw is not None:
        figure = result["figures"]["power_mw"]
        needed = figure - target_mw
        print("Target %.1f mW: %.2f mW to save from %.2f mW; estimated %.2f mW, %.2f mW with the "
              "multiplexers" % (target_mw, needed, figure, mw(totals["saving"]),
                                mw(totals["saving"] + multiplexers)))


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by unit")
    parser.add_argument("folder", help="sign-off folder of one level")
    parser.add_argument("--limits", required=True, help="limits with the [power] macro_mw figures")
    parser.add_argument("--rates", help="load rate of each gated register (register, gate, rate)")
    parser.add_argument("--target-mw", type=float, help="workload power target for the estimate")
    arguments = parser.parse_args()
    folder = arguments.folder.rstrip("/")
    try:
        result = account(folder, arguments.limits)
        faults = print_account(result, folder)
        if arguments.rates:
            estimate(result, arguments.rates, arguments.target_mw)
    except Failure as error:
        print("FAIL %s" % error)
        print("power by unit: FAIL")
        return 1
    if faults:
        print("power by unit: FAIL, %d figures differ from the report" % faults)
        return 1
    print("power by unit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
