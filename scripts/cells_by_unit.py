#!/usr/bin/env python3
# Standard cells and area of the synthesized netlist by unit of the RTL
# python3 scripts/cells_by_unit.py NETLIST LIBERTY..

import gzip
import re
import sys
from collections import defaultdict

# Units by instance path, in the order of the data flow. Flow-table parts are one level down, and
# the six ways count as one unit.
UNITS = [
    "u_hdr_rx", "u_convert", "u_parse", "u_hash", "u_ctx",
    "u_flow_table.u_arbiter", "u_flow_table.g_way", "u_flow_table.u_hit_select",
    "u_flow_table.u_insert", "u_flow_table.u_aging",
    "u_marker", "u_result", "u_miss", "u_regport", "u_core_reset", "u_regp_reset",
]
SHARED = "shared"


def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    path = name.lstrip("\\")
    for unit in UNITS:
        if path.startswith(unit + ".") or path.startswith(unit + "["):
            return unit
    return None


# Liberty: area, output pins and clock gates
def read_liberty(paths):
    areas = {}
    outputs = defaultdict(set)
    gates = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            pins = []
            depth = 0
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    pins = []
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pins.append((depth, match.group(2)))
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                if re.match(r"\s*direction\s*:\s*output", line) and cell and pins:
                    outputs[cell].add(pins[-1][1])
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line) and cell:
                    gates.add(cell)
                depth += line.count("{") - line.count("}")
                while pins and depth <= pins[-1][0]:
                    pins.pop()
                if cell and depth <= cell_depth:
                    cell = None
    return areas, outputs, gates


# Netlist: one flat module, pins connected by name
def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        fail("%s holds %d modules, a flat netlist has one" % (path, len(modules)))
    output_ports = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                output_ports.add("%s[%d]" % (match.group(4), bit))
        else:
            output_ports.add(match.group(4))
    cells = []
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s+" + identifier + r"\s+" + identifier + r"\s+\((.*?)\n\s*\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            pins[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
        cells.append((master, name, pins))

    # Every statement that is not a declaration is an instance, and each must have been read.
    keywords = ("module", "input", "output", "inout", "wire", "assign", "endmodule")
    first_words = [statement.split()[0] for statement in
                   re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S).split(";") if statement.split()]
    instances = sum(1 for word in first_words if word not in keywords)
    if instances != len(cells):
        fail("%s has %d instances and %d were read" % (path, instances, len(cells)))
    return cells, output_ports


def main():
    if len(sys.argv) < 3:
        fail("usage: cells_by_unit.py NETLIST LIBERTY..")
    areas, outputs, gate_masters = read_liberty(sys.argv[2:])
    cells, output_ports = read_netlist(sys.argv[1])
    if not cells:
        fail("no cells in %s" % sys.argv[1])

    macros = {master for master in areas if master.startswith("fakeram")}
    readers = defaultdict(list)
    drivers = {}
    for index, (master, name, pins) in enumerate(cells):
        if master not in areas:
            fail("%s of %s is in no Liberty file given" % (master, name))
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    drivers[net] = index
                else:
                    readers[net].append(index)

    def is_register(master):
        return master.startswith(("DFF", "SDF"))

    # Registers behind each clock gate, through buffers and inverters
    def gated_registers(index):
        found = []
        master, name, pins = cells[index]
        nets = [net for pin in outputs[master] & set(pins) for net in pins[pin]]
        while nets:
            for reader in readers[nets.pop()]:
                master, name, pins = cells[reader]
                if is_register(master):
                    found.append(reader)
                elif master not in gate_masters and len(pins) == 2:
                    nets += [net for pin in outputs[master] & set(pins) for net in pins[pin]]
        return found

    # Registers, clock gates and macros keep their paths; every other cell has a made-up name. A
    # clock gate that synthesis inferred has a made-up name too, and counts with the unit that holds
    # most of its registers, while each register counts as gated in its own unit.
    bit = {unit: 1 << position for position, unit in enumerate(UNITS)}
    named = {}
    gates = defaultdict(int)
    gated = defaultdict(int)
    for index, (master, name, pins) in enumerate(cells):
        if master in gate_masters:
            registers_below = [unit_of(cells[reader][1]) for reader in gated_registers(index)]
            if None in registers_below:
                fail("a register behind %s belongs to no unit" % name)
            for unit in registers_below:
                gated[unit] += 1
            unit = unit_of(name)
            if registers_below:
                unit = unit or max(sorted(set(registers_below)), key=registers_below.count)
                gates[unit] += 1
            if unit is None:
                fail("clock gate %s drives no register and belongs to no unit" % name)
            named[index] = bit[unit]
        elif not re.match(r"\\?_\d+_$", name):
            unit = unit_of(name)
            if unit is None:
                fail("%s belongs to no unit" % name)
            named[index] = bit[unit]

    # A made-up cell belongs to the unit whose registers, macros or clock gates its output reaches
    # through other made-up cells. Where that is several units, the units that feed it decide.
    def reach(index, links, memo):
        stack = [index]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            pending = [link for link in links(current)
                       if link not in named and link not in memo and link not in visiting]
            if pending and current not in visiting:
                visiting.add(current)
                stack.extend(pending)
                continue
            units = 0
            for link in links(current):
                units |= named.get(link, 0) | memo.get(link, 0)
            memo[current] = units
            visiting.discard(current)
            stack.pop()
        return memo[index]

    def fanout(index):
        master, name, pins = cells[index]
        return [reader for pin, nets in pins.items() if pin in outputs[master]
                for net in nets for reader in readers[net]]

    def fanin(index):
        master, name, pins = cells[index]
        return [drivers[net] for pin, nets in pins.items() if pin not in outputs[master]
                for net in nets if net in drivers]

    forward = {}
    backward = {}
    counts = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    macro_count = defaultdict(int)
    for index, (master, name, pins) in enumerate(cells):
        if index in named:
            unit = UNITS[named[index].bit_length() - 1]
        else:
            units = reach(index, fanout, forward)
            if bin(units).count("1") != 1:
                units = reach(index, fanin, backward) or units
            unit = UNITS[units.bit_length() - 1] if bin(units).count("1") == 1 else SHARED
        if master in macros:
            macro_count[unit] += 1
            continue
        counts[unit] += 1
        area[unit] += areas[master]
        if is_register(master):
            registers[unit] += 1

    total = sum(counts.values())
    total_area = sum(area.values())
    print("%-28s %8s %10s %7s %10s %7s %6s %7s" % ("unit", "cells", "registers", "share", "area_um2",
          "macros", "gates", "gated"))
    for unit in UNITS + [SHARED]:
        if counts[unit] or macro_count[unit]:
            print("%-28s %8d %10d %6.1f%% %10.1f %7d %6d %7d" % (unit, counts[unit], registers[unit],
                  100.0 * counts[unit] / total, area[unit], macro_count[unit], gates[unit], gated[unit]))
    print("%-28s %8d %10d %6.1f%% %10.1f %7d %6d %7d" % ("total", total, sum(registers.values()), 100.0,
          total_area, sum(macro_count.values()), sum(gates.values()), sum(gated.values())))
    print("gates: clock gates of registers, by the unit that holds most of their registers; "
          "gated: registers behind them")


if __name__ == "__main__":
    main()
