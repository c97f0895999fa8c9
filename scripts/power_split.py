#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Workload power by cell class, unit and clock gate
# ============================================================================

import argparse
import collections
import re
import sys

CLASSES = ["macros", "registers", "clock gates", "clock buffers", "other buffers and inverters",
           "hold delay cells", "other logic", "fill, tie and antenna"]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    sys.exit(f"power_split: {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances read")
    return cells


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach"):
                break
            match = line_form.match(line)
            if not match:
                fail(f"{path}:{number}: line not understood")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def is_register(master):
    return re.match(r"sg13g2_(s?df|dl[hl])", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv)_", master) is not None


def clock_network(cells, roots):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    clock_cells = set()
    gate_of = {}
    owner = {root: None for root in roots}
    queue = collections.deque(roots)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_buffer(master) and pin == "A":
                clock_cells.add(name)
                output = pins.get("X") or pins.get("Y")
            elif is_clock_gate(master) and pin == "CLK":
                output = pins.get("GCLK")
                owner[output] = name
                queue.append(output)
                continue
            else:
                if owner[net] is not None:
                    gate_of[name] = owner[net]
                continue
            if output and output not in owner:
                owner[output] = owner[net]
                queue.append(output)
    return clock_cells, gate_of


def classify(name, master, clock_cells):
    if master.startswith("RM_"):
        return "macros"
    if is_register(master):
        return "registers"
    if is_clock_gate(master):
        return "clock gates"
    if name in clock_cells:
        return "clock buffers"
    if re.match(r"sg13g2_dlygate", master):
        return "hold delay cells"
    if is_buffer(master):
        return "other buffers and inverters"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", master):
        return "fill, tie and antenna"
    return "other logic"


def unit_of(name):
    parts = name.split("/")
    if parts[0].startswith("u_") and len(parts) > 1:
        if parts[0] == "u_component_siso" and len(parts) > 2 and parts[1].startswith("u_") and parts[1].endswith("siso"):
            return "/".join(parts[:2])
        return parts[0]
    return "(top)"


def register_group(name):
    base = re.sub(r"(\[\d+\])+", "", name.split("$")[0])
    return base.rstrip("_")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the judged layout's Verilog netlist")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeatable)")
    parser.add_argument("--title", default="Workload power")
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv", help="per-class and per-unit figures for comparison")
    arguments = parser.parse_args()

    power = read_instances(arguments.instances)
    cells = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity)
    clocks = arguments.clock or ["clk"]

    missing = [name for name in power if name not in cells and not power[name][0].startswith("sg13g2_fill")
               and not power[name][0].startswith("sg13g2_decap")]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    clock_cells, gate_of = clock_network(cells, clocks)
    total = sum(entry[4] for entry in power.values())

    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, (master, internal, switching, leakage, whole) in power.items():
        kind = classify(name, master, clock_cells)
        by_class[kind] += whole
        counts[kind] += 1
        if kind not in ("clock buffers", "fill, tie and antenna"):
            by_unit[unit_of(name)][kind] += whole

    out = [arguments.title, "=" * len(arguments.title), ""]
    rows = [[kind, counts[kind], f"{1e3 * by_class[kind]:.2f}", f"{100 * by_class[kind] / total:.1f}"] for kind in CLASSES]
    rows.append(["total", sum(counts.values()), f"{1e3 * total:.2f}", "100.0"])
    out.append(table("Power by class.", ["class", "cells", "mW", "%"], rows))

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = []
    for unit in units:
        figures = by_unit[unit]
        rows.append([unit, f"{1e3 * figures['macros']:.2f}", f"{1e3 * figures['registers']:.2f}",
                     f"{1e3 * figures['clock gates']:.3f}", f"{1e3 * figures['other buffers and inverters']:.2f}",
                     f"{1e3 * figures['hold delay cells']:.2f}", f"{1e3 * figures['other logic']:.2f}",
                     f"{1e3 * sum(figures.values()):.2f}"])
    out.append(table("Power by unit in mW, clock tree, fill and tie cells left out.",
                     ["unit", "macros", "registers", "gates", "buffers", "hold", "logic", "total"], rows))

    # Clock gates: what each covers and how long it is open
    clock_rate = activity.get(clocks[0], (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail(f"no activity for clock {clocks[0]}")
    covered = collections.defaultdict(list)
    for name, gate in gate_of.items():
        covered[gate].append(name)
    rows = []
    for gate in sorted(name for name, (master, pins) in cells.items() if is_clock_gate(master)):
        master, pins = cells[gate]
        gated = gate.replace("/", ".") + ".GCLK"
        if gated not in activity:
            fail(f"no activity for the gated clock pin {gated}")
        registers = [name for name in covered[gate] if is_register(cells[name][0])]
        groups = collections.Counter(register_group(name) for name in registers)
        register_power = sum(power[name][4] for name in registers if name in power)
        description = ", ".join(f"{group} ({count})" for group, count in groups.most_common(4))
        if len(groups) > 4:
            description += f" and {len(groups) - 4} more groups"
        rows.append([gate.rsplit("/u_gate", 1)[0], len(registers), f"{100 * activity[gated][0] / clock_rate:.1f}",
                     f"{1e3 * register_power:.2f}", description])
    out.append(table("Clock gates: registers covered, share of clk cycles open in the workload, and the power of "
                     "the registers they cover.", ["gate", "registers", "open %", "mW", "register groups"], rows))

    ungated = [name for name, (master, pins) in cells.items() if is_register(master) and name not in gate_of]
    out.append(f"Registers on a free clock: {len(ungated)} of "
               f"{sum(1 for master, pins in cells.values() if is_register(master))}, "
               f"{1e3 * sum(power[name][4] for name in ungated if name in power):.2f} mW.\n")

    with open(arguments.out, "w") as report:
        report.write("\n".join(out))
    if arguments.csv:
        with open(arguments.csv, "w") as csv:
            csv.write("kind,name,mw\n")
            for kind in CLASSES:
                csv.write(f"class,{kind},{1e3 * by_class[kind]:.4f}\n")
            for unit in units:
                csv.write(f"unit,{unit},{1e3 * sum(by_unit[unit].values()):.4f}\n")
            csv.write(f"total,total,{1e3 * total:.4f}\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
