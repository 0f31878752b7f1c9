#!/usr/bin/env python3
# Load rates of the clock gates of a gate netlist in a testbench run
# python3 scripts/load_rates.py probe NETLIST OUT_DIR SCOPE LIBERTY..
# python3 scripts/load_rates.py rates OUT_DIR SIM_LOG

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_by_unit import Design, Failure, Netlist, escape, read_liberty, unit_key, unit_of  # noqa: E402

GATES_HEADER = ["index", "gate", "clock", "loads", "unit", "bits", "registers"]


def probe(netlist_path, out_dir, scope, liberty_paths):
    netlist = Netlist(netlist_path)
    design = Design(netlist, read_liberty(liberty_paths))
    network, root = design.trace_clocks()

    # The registers and macros below each gate, through buffers of its own subtree
    gates = sorted(name for name in netlist.cells if design.is_gate(name))
    if not gates:
        raise Failure("%s has no clock gates" % netlist_path)
    rows = []
    for gate in gates:
        sinks = []
        nets = [design.pin_bit(gate, design.cell(gate)["gate"]["out"])]
        while nets:
            for load, pin in design.loads[nets.pop()]:
                if (load, pin) in root and not design.is_gate(load):
                    sinks.append(load)
                elif load in network and design.is_buffer(load):
                    nets += design.output_bits(load)
                elif (load, pin) in root:
                    raise Failure("gate %s drives gate %s, which is not counted" % (gate, load))
        if not sinks:
            raise Failure("gate %s drives no register or macro" % gate)
        kinds = {"macros" if design.is_macro(sink) else "registers" for sink in sinks}
        if len(kinds) != 1:
            raise Failure("gate %s drives registers and macros together" % gate)
        units = defaultdict(int)
        for sink in sinks:
            units[unit_of(sink) or "kluang_ifc"] += 1
        owner = max(sorted(units), key=lambda name: units[name])
        rows.append((gate, root[(gate, design.cell(gate)["gate"]["clock"])], kinds.pop(), owner,
                     sorted(sinks)))

    # Probe: rising edges of each clock port, and of each gate's output, which rises only at an
    # edge that finds the enable high. Counting the output avoids racing the enable's own logic.
    os.makedirs(out_dir, exist_ok=True)
    clocks = sorted({row[1] for row in rows})
    top = scope.split(".")[0]
    with open(os.path.join(out_dir, "load_probe.sv"), "w") as probe_file:
        probe_file.write("// Clock gate probe, written by scripts/load_rates.py from %s\n\n" % netlist_path)
        probe_file.write("module load_probe;\n")
        probe_file.write("  longint unsigned edges [%d];\n" % len(clocks))
        probe_file.write("  longint unsigned loads [%d];\n\n" % len(rows))
        for index, clock in enumerate(clocks):
            reference = "%s.%s" % (scope, escape(clock))
            probe_file.write("  initial edges[%d] = 0;\n" % index)
            probe_file.write("  always @(posedge %s) if (%s === 1'b1) edges[%d] += 1;\n" % (
                reference, reference, index))
        probe_file.write("\n")
        for index, (gate, _, _, _, _) in enumerate(rows):
            reference = "%s.%s.%s" % (scope, escape(gate), design.cell(gate)["gate"]["out"])
            probe_file.write("  initial loads[%d] = 0;\n" % index)
            probe_file.write("  always @(posedge %s) if (%s === 1'b1) loads[%d] += 1;\n" % (
                reference, reference, index))
        probe_file.write("\n  final begin\n")
        for index, clock in enumerate(clocks):
            probe_file.write('    $display("LOAD_CLOCK %s %%0d", edges[%d]);\n' % (clock, index))
        probe_file.write('    for (int index = 0; index < %d; index++)\n' % len(rows))
        probe_file.write('      $display("LOAD_GATE %0d %0d", index, loads[index]);\n')
        probe_file.write("  end\nendmodule\n\n")
        probe_file.write("bind %s load_probe load_probe_0 ();\n" % top)

    with open(os.path.join(out_dir, "gates.tsv"), "w") as table:
        table.write("\t".join(GATES_HEADER) + "\n")
        for index, (gate, clock, kind, owner, sinks) in enumerate(rows):
            table.write("%d\t%s\t%s\t%s\t%s\t%d\t%s\n" % (
                index, gate, clock, kind, owner, len(sinks), " ".join(sinks)))
    register_gates = [row for row in rows if row[2] == "registers"]
    print("%d clock gates: %d of register banks (%d bits), %d of macros; probe in %s" % (
        len(rows), len(register_gates), sum(len(row[4]) for row in register_gates),
        len(rows) - len(register_gates), out_dir))


def rates(out_dir, log_path):
    gates_path = os.path.join(out_dir, "gates.tsv")
    rows = []
    try:
        with open(gates_path) as table:
            if table.readline().rstrip("\n").split("\t") != GATES_HEADER:
                raise Failure("%s does not begin with its header" % gates_path)
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or int(fields[0]) != len(rows):
                    raise Failure("%s line %d can't be parsed" % (gates_path, number))
                rows.append((fields[1], fields[2], fields[3], fields[4], fields[6].split()))
        log = open(log_path).read().splitlines()
    except OSError as error:
        raise Failure(str(error))

    # The run must have passed, and the probe must have reported every gate once. The probe
    # reports after the testbench's last line.
    lines = [line for line in log if line.strip() and not line.startswith("LOAD_")]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in log):
        raise Failure("the testbench run in %s did not end with BENCH PASS" % log_path)
    edges = {}
    loads = {}
    for line in log:
        match = re.match(r"LOAD_CLOCK (\S+) (\d+)$", line)
        if match:
            edges[match.group(1)] = int(match.group(2))
        match = re.match(r"LOAD_GATE (\d+) (\d+)$", line)
        if match:
            if int(match.group(1)) in loads:
                raise Failure("gate %s is reported twice in %s" % (match.group(1), log_path))
            loads[int(match.group(1))] = int(match.group(2))
    if len(loads) != len(rows) or set(loads) != set(range(len(rows))):
        raise Failure("%s reports %d of %d gates" % (log_path, len(loads), len(rows)))
    for gate, clock, _, _, _ in rows:
        if not edges.get(clock):
            raise Failure("%s reports no edges of clock %s" % (log_path, clock))

    by_gate = os.path.join(out_dir, "gate_rates.tsv")
    by_register = os.path.join(out_dir, "rates.tsv")
    units = defaultdict(lambda: defaultdict(float))
    with open(by_gate, "w") as gate_table, open(by_register, "w") as register_table:
        gate_table.write("gate\tclock\tloads\tunit\tbits\tedges\tenabled\trate\n")
        register_table.write("register\tgate\trate\n")
        for index, (gate, clock, kind, owner, sinks) in enumerate(rows):
            rate = loads[index] / edges[clock]
            if rate > 1.0:
                raise Failure("gate %s rose %d times in %d clock edges" % (gate, loads[index], edges[clock]))
            gate_table.write("%s\t%s\t%s\t%s\t%d\t%d\t%d\t%.5f\n" % (
                gate, clock, kind, owner, len(sinks), edges[clock], loads[index], rate))
            # A gate counts with the unit that holds most of its registers, a bit with its own unit.
            key = owner if kind == "registers" else "macros: " + owner
            units[key]["gates"] += 1
            for sink in sinks:
                key = unit_of(sink) or "kluang_ifc"
                key = key if kind == "registers" else "macros: " + key
                units[key]["bits"] += 1
                units[key]["weighted"] += rate
                if kind == "registers":
                    register_table.write("%s\t%s\t%.5f\n" % (sink, gate, rate))

    print("Load rates by unit: share of clock edges at which a gate is enabled, weighted by bits")
    print("clock edges: %s" % ", ".join("%s %d" % item for item in sorted(edges.items())))
    print()
    print("%-34s %6s %6s %8s" % ("unit", "gates", "bits", "rate"))
    totals = defaultdict(float)
    for name in sorted(units, key=lambda name: (name.startswith("macros"), unit_key(name.split(": ")[-1]))):
        row = units[name]
        if not name.startswith("macros"):
            for key in ("gates", "bits", "weighted"):
                totals[key] += row[key]
        print("%-34s %6d %6d %8.3f" % (name, row["gates"], row["bits"], row["weighted"] / row["bits"]))
    print("%-34s %6d %6d %8.3f" % ("register banks, total", totals["gates"], totals["bits"],
                                   totals["weighted"] / totals["bits"]))
    print()
    print("by gate: %s; by register: %s" % (by_gate, by_register))


def main():
    arguments = sys.argv[1:]
    try:
        if len(arguments) >= 5 and arguments[0] == "probe":
            probe(arguments[1], arguments[2], arguments[3], arguments[4:])
        elif len(arguments) == 3 and arguments[0] == "rates":
            rates(arguments[1], arguments[2])
        else:
            raise Failure("usage: load_rates.py probe NETLIST OUT_DIR SCOPE LIBERTY.. | "
                          "rates OUT_DIR SIM_LOG")
    except Failure as error:
        print("FAIL %s" % error)
        print("load rates: FAIL")
        return 1
    print("load rates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
