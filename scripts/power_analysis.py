#!/usr/bin/env python3
# ============================================================================
# power_analysis.py  Power by group and unit, gate and macro duties
# ============================================================================
"""Reads what the sign-off command's power check leaves in its run folder
(power/instances.tsv, activity/activity.tcl, layout/final.v and
report.json) and writes the tables of the power analysis:

- power by group: the sign-off figures, and the same split counted here
  per instance (clock network, registers, logic, SRAMs);
- power by unit: each instance with a hierarchical name counts to its
  unit; each cell that synthesis left without one counts to the unit of
  the first named cells that it drives (split evenly among them);
- each clock gate of the RTL with its copies: enable duty (share of
  cycles with the enable high), the copies' own power and the power of
  the registers behind them;
- each register group on an ungated clock: its power and the share of
  its clock cycles in which its busiest bit changed;
- each SRAM macro: access duty (csb0 low), read duty, and its power.

Usage: power_analysis.py RUN_FOLDER [OUT_FILE]
Every table is printed; a missing input or an unparsed line stops it.
"""

import collections
import json
import re
import sys

MACRO = re.compile(r"sky130_sram_")
REGISTER = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|edf|dlx|dlr|dfxbp|sdfxbp)")
GATE = re.compile(r"__s?dlclkp_")
BUFFER = re.compile(r"__(clk)?(buf|inv|dlyb)")
CLOCK_PORTS = ("clk_core", "clk_pb", "clk_axi", "scan_clk")


def fail(message):
    sys.stderr.write("power_analysis: " + message + "\n")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(path + ": unexpected header " + repr(header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: unparsed line" % (path, number))
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return rows


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = pattern.match(line)
            if not match and activity and line.startswith("foreach "):
                # the rest applies the table to the timer's pins
                break
            if not match:
                fail("%s:%d: unparsed line" % (path, number))
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), from a flat netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for raw in body.split(";"):
        item = raw.strip()
        if not item or item.startswith(("wire ", "input ", "output ", "inout ", "assign ", "endmodule", "//")):
            continue
        match = statement.match(item)
        if not match:
            continue
        cell, name, pins = match.groups()
        if not (cell.startswith("sky130_")):
            continue
        name = name[1:] if name.startswith("\\") else name
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            nets[pin] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (cell, nets)
    if not instances:
        fail(path + ": no instance read")
    return instances


OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1")


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    if parts[0] in ("u_core_domain", "u_protection_demod") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    if len(sys.argv) < 2:
        fail("usage: power_analysis.py RUN_FOLDER [OUT_FILE]")
    run = sys.argv[1].rstrip("/")
    out = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout
    report = json.load(open(run + "/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(run + "/report.json: no figure " + key)
    power = read_instances(run + "/power/instances.tsv")
    activity = read_activity(run + "/activity/activity.tcl")
    netlist = read_netlist(run + "/layout/final.v")

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock network: cells reached from the clock ports through buffers,
    # inverters, gates and muxes, up to register, latch and macro pins
    clock_cells = set()
    frontier = list(CLOCK_PORTS)
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, ()):
            cell = netlist[name][0]
            if REGISTER.search(cell) or MACRO.search(cell):
                continue
            if GATE.search(cell) and pin != "CLK":
                continue
            if name in clock_cells:
                continue
            clock_cells.add(name)
            for out_pin, out_net in netlist[name][1].items():
                if out_pin in OUTPUT_PINS and out_net not in seen_nets:
                    seen_nets.add(out_net)
                    frontier.append(out_net)

    def group(name, cell):
        if MACRO.search(cell):
            return "SRAMs"
        if REGISTER.search(cell):
            return "registers"
        if name in clock_cells:
            return "clock network"
        return "logic"

    missing = [name for name in netlist if name not in power and not re.search(r"__(fill|tap|decap|diode)", netlist[name][0])]
    macro_mw = float(figures["macro_power_mw"])

    by_group = collections.Counter()
    for name, row in power.items():
        by_group[group(name, row[0])] += row[4] * 1000.0
    listed_macro = by_group["SRAMs"]

    write = lambda text="": out.write(text + "\n")
    write("Generated by scripts/power_analysis.py from the sign-off run folder " + run)
    write("Instances with power: %d; netlist cells without a row (fill, tap, decap and diodes aside): %d" % (len(power), len(missing)))
    write()
    write("Power by group, mW")
    write("  %-16s %10s %10s" % ("group", "sign-off", "per cell"))
    write("  %-16s %10.2f %10.2f" % ("clock network", figures["clock_power_mw"], by_group["clock network"]))
    write("  %-16s %10.2f %10.2f" % ("registers", figures["sequential_power_mw"], by_group["registers"]))
    write("  %-16s %10.2f %10.2f" % ("logic", figures["combinational_power_mw"], by_group["logic"]))
    write("  %-16s %10.2f %10.2f  (per cell: the views' own power; the rest is the fixed per-macro figure)" % ("SRAMs", macro_mw, listed_macro))
    write("  %-16s %10.2f %10.2f" % ("total", figures["power_mw"], sum(by_group.values()) + macro_mw - listed_macro))
    write()

    # Spare cells' own power, and the cluster leaves whose loads include
    # spare flops (their power is shared with the registers on them)
    spare_kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        match = re.match(r"spare_clk_[a-z]+_\d{3}_([a-z]+)\d+$", name)
        if match:
            kind = {"flop": "flops", "gate": "clock gates", "tie": "tie cells"}.get(match.group(1), "logic")
            spare_kinds[kind][0] += 1
            spare_kinds[kind][1] += row[4] * 1000.0
    spare_total = sum(mw for _, mw in spare_kinds.values())
    spare_count = sum(count for count, _ in spare_kinds.values())
    write("Spare cells' own power, mW")
    for kind in ("flops", "clock gates", "logic", "tie cells"):
        count, mw = spare_kinds.get(kind, [0, 0.0])
        write("  %-16s %6d %10.3f" % (kind, count, mw))
    write("  %-16s %6d %10.3f  (%.2f %% of the total)" % ("all", spare_count, spare_total,
                                                          100.0 * spare_total / float(figures["power_mw"])))
    leaves = set()
    for name in power:
        if re.match(r"spare_clk_[a-z]+_\d{3}_flop\d+$", name) and name in netlist:
            clock_net = netlist[name][1].get("CLK")
            if clock_net in driver:
                leaves.add(driver[clock_net][0])
    leaf_mw = sum(power[name][4] * 1000.0 for name in leaves if name in power)
    write("  cluster leaves that clock spare flops: %d, %.3f mW in all (shared with their registers)" % (len(leaves), leaf_mw))
    write()

    # Units: named cells to their unit, unnamed logic to the units it drives
    memo = {}

    def sinks_units(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = {}
        unit = unit_of(name)
        if unit is not None:
            memo[name] = {unit: 1.0}
            return memo[name]
        if depth > 400:
            return {}
        share = collections.Counter()
        nets = [net for pin, net in netlist[name][1].items() if pin in OUTPUT_PINS] if name in netlist else []
        targets = [load for net in nets for load, _ in loads.get(net, ())]
        for target in targets:
            for key, value in sinks_units(target, depth + 1).items():
                share[key] += value / len(targets)
        memo[name] = dict(share) if share else {"(ports)": 1.0}
        return memo[name]

    sys.setrecursionlimit(100000)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, row in power.items():
        kind = group(name, row[0])
        if kind == "clock network":
            by_unit["clock network"][kind] += row[4] * 1000.0
            continue
        for unit, share in sinks_units(name).items():
            by_unit[unit][kind] += share * row[4] * 1000.0
    write("Power by unit, mW (unnamed logic counted to the units that it drives)")
    write("  %-44s %9s %9s %9s %9s" % ("unit", "registers", "logic", "SRAMs", "total"))
    for unit, split in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        total = sum(split.values())
        if total < 0.05:
            continue
        write("  %-44s %9.2f %9.2f %9.2f %9.2f" % (unit, split["registers"], split["logic"], split["SRAMs"], total))
    write()

    # Clock rates from the ports
    rate = {port: activity.get(port, (0.0, 0.0))[0] for port in CLOCK_PORTS}

    def clock_rate(name):
        return activity.get(name + ".CLK", (0.0, 0.0))[0]

    # Clock gates: group copies by their enable net, traced back through
    # the buffers that repair put on it
    def enable_root(net):
        for _ in range(100):
            source = driver.get(net)
            if source is None or not re.search(r"__(clk)?(buf|dlygate)", netlist[source[0]][0]):
                return net
            net = netlist[source[0]][1].get("A", net)
        return net

    gates = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if GATE.search(cell):
            gates[enable_root(pins.get("GATE", "?"))].append(name)
    write("Clock gates by enable: duty = share of time the enable is high, over the whole run")
    write("  %-58s %6s %6s %8s %8s %8s" % ("gate (registers behind it)", "copies", "duty", "regs", "gates_mW", "regs_mW"))
    rows = []
    for enable, names in gates.items():
        original = [n for n in names if not n.startswith("clock_gate_copy_")]
        label = original[0] if original else names[0]
        registers = []
        for gate_name in names:
            gclk = netlist[gate_name][1].get("GCLK")
            registers += [load for load, pin in loads.get(gclk, ()) if REGISTER.search(netlist[load][0]) or MACRO.search(netlist[load][0])]
        if not original and registers:
            bases = collections.Counter(re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*", "", r)) for r in registers)
            label = "(copies) " + bases.most_common(1)[0][0]
        duty = activity.get(names[0] + ".GATE", (None, None))[1]
        gate_mw = sum(power[n][4] for n in names if n in power) * 1000.0
        register_mw = sum(power[r][4] for r in registers if r in power) * 1000.0
        rows.append((label.replace(".u_cell", ""), len(names), duty, len(registers), gate_mw, register_mw))
    for row in sorted(rows, key=lambda item: -(item[4] + item[5])):
        duty = "?" if row[2] is None else "%.3f" % row[2]
        write("  %-58s %6d %6s %8d %8.3f %8.3f" % (row[0], row[1], duty, row[3], row[4], row[5]))
    write("  %-58s %6d %6s %8d %8.3f %8.3f" % ("all gates", sum(r[1] for r in rows), "", sum(r[3] for r in rows),
                                            sum(r[4] for r in rows), sum(r[5] for r in rows)))
    write()

    # Registers on ungated clocks, by RTL name
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, pins) in netlist.items():
        if not REGISTER.search(cell) or name not in power:
            continue
        clock_net = pins.get("CLK", pins.get("GATE"))
        source = driver.get(clock_net, (None, None))[0]
        if source is not None and GATE.search(netlist[source][0]):
            continue
        edges = clock_rate(name)
        base = re.sub(r"\$.*", "", name)
        base = re.sub(r"(\[\d+\])+$", "", base)
        changes = activity.get(name + ".Q", (0.0, 0.0))[0] / edges * 2.0 if edges else 0.0
        entry = groups[base]
        entry[0] += 1
        entry[1] += power[name][4] * 1000.0
        entry[2] = max(entry[2], changes)
    write("Registers on ungated clocks: load duty = share of clock cycles in which the busiest bit changed")
    write("  %-66s %5s %8s %9s" % ("register group", "bits", "mW", "load duty"))
    total_bits = 0
    total_mw = 0.0
    for base, (bits, mw, changes) in sorted(groups.items(), key=lambda item: -item[1][1]):
        total_bits += bits
        total_mw += mw
        if mw >= 0.04:
            write("  %-66s %5d %8.3f %9.4f" % (base, bits, mw, changes))
    write("  %-66s %5d %8.3f" % ("all ungated registers (groups under 0.04 mW not listed)", total_bits, total_mw))
    write()

    write("SRAM macros: access duty = share of time csb0 is low; write duty = share of time web0 is low")
    write("  %-58s %8s %8s %10s" % ("macro", "access", "write", "view_mW"))
    for name, row in sorted(power.items()):
        if not MACRO.search(row[0]):
            continue
        csb = activity.get(name + ".csb0")
        web = activity.get(name + ".web0")
        if csb is None or web is None:
            fail(name + ": no activity on csb0 or web0")
        write("  %-58s %8.4f %8.4f %10.3f" % (name, 1.0 - csb[1], 1.0 - web[1], row[4] * 1000.0))
    out.close()


if __name__ == "__main__":
    main()
