#!/usr/bin/env python3
# ============================================================================
# macro_energy.py
# SRAM access energy counted cycle by cycle from a workload dump
# ============================================================================
# A power tool that works from each pin's toggle rate and static probability
# takes MEN, WEN and REN as independent, and so misjudges a port whose
# strobes follow its enable. This count reads the three strobes of each port
# at every rising edge of its clock and takes the clock pin's energy for
# that state from the macro's Liberty view.

import argparse
import collections
import json
import os
import re
import sys
import tomllib

TWO_PORT_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
STROBES = ("MEN", "WEN", "REN")
PORTS_BY_KIND = {"_1P_": ("A",), "_2P_": ("A", "B")}


def fail(message):
    sys.exit(f"macro_energy: {message}")


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path).read()


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------
GROUP_HEADER = re.compile(r'(\w+)\s*\(\s*"?([^()"]*?)"?\s*\)\s*\{')


def closing_brace(text, opening, path):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail(f"{path}: unbalanced braces")


def child_groups(body, path):
    """(kind, name, body) of each group directly inside body, and the
    body's own text with those groups cut out."""
    groups = []
    own = []
    position = 0
    while True:
        header = GROUP_HEADER.search(body, position)
        if not header:
            own.append(body[position:])
            return groups, "".join(own)
        end = closing_brace(body, header.end() - 1, path)
        groups.append((header.group(1), header.group(2).strip(), body[header.end():end]))
        own.append(body[position:header.start()])
        position = end + 1


def attribute(own, name):
    found = re.findall(rf'\b{name}\s*:\s*"?([^";]*?)"?\s*;', own)
    return found[0].strip() if len(found) == 1 else None


def scalar_value(kind, body, path, where):
    found = re.findall(r'\bvalues\s*\(\s*"?([^")]*?)"?\s*\)', body)
    if len(found) != 1:
        fail(f"{path}: {where}: {kind} has {len(found)} value lists")
    try:
        return float(found[0])
    except ValueError:
        fail(f"{path}: {where}: {kind} value '{found[0]}' is not one number")


# ----------------------------------------------------------------------------
# Liberty: clock pin energy by the state of the strobes
# ----------------------------------------------------------------------------
View = collections.namedtuple("View", "master path ports energies pins")


def strobe_state(when, port, path):
    """The state (MEN, WEN, REN) that a when condition names. Only a plain
    AND of the port's three strobes, each once, is read."""
    where = f"{port}_CLK condition '{when}'"
    if re.search(r"[^\w\s!&]", when):
        fail(f"{path}: {where} is not a plain AND of the strobes")
    levels = {}
    for term in when.split("&"):
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", term)
        if not match:
            fail(f"{path}: {where} has the term '{term.strip()}'")
        pin = match.group(2)
        strobe = pin[len(port) + 1:] if pin.startswith(f"{port}_") else None
        if strobe not in STROBES:
            fail(f"{path}: {where} names {pin}, which is not a strobe of port {port}")
        if strobe in levels:
            fail(f"{path}: {where} names {pin} twice")
        levels[strobe] = 0 if match.group(1) else 1
    missing = [f"{port}_{strobe}" for strobe in STROBES if strobe not in levels]
    if missing:
        fail(f"{path}: {where} does not name {', '.join(missing)}")
    return tuple(levels[strobe] for strobe in STROBES)


def clock_energies(pin_body, port, scale, path):
    energies = {}
    groups, _ = child_groups(pin_body, path)
    for kind, _, body in groups:
        if kind != "internal_power":
            continue
        parts, own = child_groups(body, path)
        when = attribute(own, "when")
        if when is None:
            fail(f"{path}: an internal_power group of {port}_CLK has no single when condition")
        state = strobe_state(when, port, path)
        where = f"{port}_CLK condition '{when}'"
        rise = [part for part in parts if part[0] == "rise_power"]
        if len(rise) != 1 or rise[0][1] != "scalar":
            fail(f"{path}: {where} has no single scalar rise_power")
        for part_kind, _, part_body in parts:
            if part_kind == "fall_power" and scalar_value(part_kind, part_body, path, where) != 0:
                fail(f"{path}: {where} gives fall_power energy, which the count does not take")
            if part_kind not in ("rise_power", "fall_power"):
                fail(f"{path}: {where} has a {part_kind} group")
        if state in energies:
            fail(f"{path}: {port}_CLK has two conditions for the state MEN, WEN, REN = {state}")
        energies[state] = scalar_value("rise_power", rise[0][2], path, where) * scale
    if len(energies) != 8:
        fail(f"{path}: {port}_CLK has {len(energies)} of the 8 strobe states")
    return energies


def read_view(path, master):
    """The view of one SRAM master: its ports, the clock pin energy of each
    strobe state in joules, and its signal pins with their widths."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty view"), flags=re.S)
    top, _ = child_groups(text, path)
    if len(top) != 1 or top[0][0] != "library":
        fail(f"{path}: not one library group")
    groups, own = child_groups(top[0][2], path)

    # Energy unit
    load_unit = re.findall(r"\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", own)
    voltage_unit = attribute(own, "voltage_unit")
    farads = {"pf": 1e-12, "ff": 1e-15}
    volts = {"1V": 1.0, "1mV": 1e-3}
    if len(load_unit) != 1 or load_unit[0][1].lower() not in farads or voltage_unit not in volts:
        fail(f"{path}: capacitive_load_unit or voltage_unit not read")
    scale = float(load_unit[0][0]) * farads[load_unit[0][1].lower()] * volts[voltage_unit] ** 2

    widths = {}
    for kind, name, body in groups:
        if kind == "type":
            width = attribute(child_groups(body, path)[1], "bit_width")
            if width is None or not width.isdigit():
                fail(f"{path}: type {name} has no bit_width")
            widths[name] = int(width)
    cells = [(name, body) for kind, name, body in groups if kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, where one SRAM master was expected")
    cell, body = cells[0]
    if cell != master:
        fail(f"{path}: the view is of {cell}, not {master}")

    # Signal pins, and the clock pin of each port
    pins = {}
    clocks = {}
    for kind, name, pin_body in child_groups(body, path)[0]:
        if kind == "pin":
            pins[name] = 1
            port = re.fullmatch(r"([A-Z])_CLK", name)
            if port:
                clocks[port.group(1)] = pin_body
        elif kind == "bus":
            bus_type = attribute(child_groups(pin_body, path)[1], "bus_type")
            if bus_type not in widths:
                fail(f"{path}: bus {name} has no width")
            pins[name] = widths[bus_type]
    kinds = [ports for key, ports in PORTS_BY_KIND.items() if key in master]
    if len(kinds) != 1:
        fail(f"{path}: {master} is neither a single-port nor a two-port master")
    if tuple(sorted(clocks)) != kinds[0]:
        fail(f"{path}: {master} has the clock pins of ports {', '.join(sorted(clocks)) or 'none'}, "
             f"not of {', '.join(kinds[0])}")
    energies = {port: clock_energies(clocks[port], port, scale, path) for port in kinds[0]}
    return View(master, path, kinds[0], energies, pins)


def read_views(arguments):
    """--lib PATH is the two-port master's view; --lib MASTER=PATH names
    the master."""
    views = {}
    for argument in arguments:
        named = re.fullmatch(r"(\w+)=(.+)", argument)
        master, path = (named.group(1), named.group(2)) if named else (TWO_PORT_MASTER, argument)
        if master in views:
            fail(f"two views of {master}")
        views[master] = read_view(path, master)
    return views


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
def instance_master(name, variables, views, masters, path):
    """The master that an --master pattern names, the only view, or else
    the one view whose every pin the instance's scope holds at its width."""
    named = {master for pattern, master in masters if re.search(pattern, name)}
    if len(named) > 1:
        fail(f"--master gives {name} the masters {', '.join(sorted(named))}")
    if named:
        return named.pop()
    if len(views) == 1:
        return next(iter(views))
    fitting = [master for master, view in views.items()
               if all(variables.get(pin, (None, 0))[1] == width for pin, width in view.pins.items())]
    if len(fitting) != 1:
        fail(f"{path}: the signals of {name} fit {len(fitting)} of the views' masters; "
             f"name its master with --master PATTERN=MASTER")
    return fitting[0]


def read_dump(path, instance_pattern, start_ns, views, masters):
    candidates = {f"{port}_{pin}" for view in views.values() for port in view.ports
                  for pin in ("CLK",) + STROBES}
    scope = []
    scopes = collections.defaultdict(dict)
    timescale = None
    if not os.path.isfile(path):
        fail(f"dump {path} is missing")
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                rest = " ".join(words[1:]) if len(words) > 1 else next(dump).strip()
                match = re.match(r"(\d+)\s*([munpf]?s)", rest)
                if not match:
                    fail(f"{path}: timescale '{rest}' not read")
                timescale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope)
                if re.search(instance_pattern, name):
                    scopes[name][words[4]] = (words[3], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
        if timescale is None:
            fail(f"{path}: no timescale")

        # Masters and the strobes of their ports
        instances = {}
        codes = collections.defaultdict(list)
        for name in sorted(scopes):
            variables = scopes[name]
            if not candidates & set(variables):
                continue
            master = instance_master(name, variables, views, masters, path)
            instances[name] = master
            for port in views[master].ports:
                for pin in ("CLK",) + STROBES:
                    if f"{port}_{pin}" not in variables:
                        fail(f"{path}: {name} has no signal {port}_{pin}")
                    codes[variables[f"{port}_{pin}"][0]].append((name, f"{port}_{pin}"))
        if not instances:
            fail(f"{path}: no instance matches {instance_pattern}")

        value = {key: "x" for entries in codes.values() for key in entries}
        counts = {(name, port): collections.Counter() for name, master in instances.items()
                  for port in views[master].ports}
        time = 0.0
        first = last = None
        for line in dump:
            if line[0] == "#":
                time = int(line[1:]) * timescale
                continue
            if line[0] in "01xzXZ":
                bit, code = line[0].lower(), line[1:].strip()
            elif line[0] in "bB":
                bits, code = line[1:].split()
                bit = bits[-1].lower()
            else:
                continue
            if code not in codes:
                continue
            for key in codes[code]:
                name, pin = key
                if pin.endswith("_CLK") and value[key] == "0" and bit == "1" and time >= start_ns:
                    port = pin[0]
                    state = tuple(1 if value[(name, f"{port}_{strobe}")] == "1" else 0 for strobe in STROBES)
                    unknown = any(value[(name, f"{port}_{strobe}")] not in "01" for strobe in STROBES)
                    counter = counts[(name, port)]
                    if unknown and not any(key != "startup" for key in counter):
                        counter["startup"] += 1
                    else:
                        counter["unknown" if unknown else state] += 1
                        first = time if first is None else first
                        last = time
                value[key] = bit
    return instances, counts, first, last


# ----------------------------------------------------------------------------
# Sign-off's figure for the same edges
# ----------------------------------------------------------------------------
def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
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


def independent_estimate(energies, activity, instance, port):
    """Clock pin power as a tool that multiplies the strobes' static
    probabilities gives it, in watts."""
    probability = {}
    for strobe in STROBES:
        key = f"{instance}.{port}_{strobe}"
        if key not in activity:
            fail(f"no activity for {key}")
        probability[strobe] = activity[key][1]
    clock = f"{instance}.{port}_CLK"
    if clock not in activity:
        fail(f"no activity for {clock}")
    rate = activity[clock][0] / 2
    power = 0.0
    for state, energy in energies.items():
        weight = 1.0
        for strobe, level in zip(STROBES, state):
            weight *= probability[strobe] if level else 1 - probability[strobe]
        power += energy * weight * rate
    return power


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    return ([rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), rule]
            + ["  ".join(row[i].ljust(widths[i]) for i in range(len(header))) for row in rows] + [rule])


def macro_name(name):
    return name.split(".")[-2] if "." in name else name


def master_lines(views, instances, names):
    rows = []
    for master, view in views.items():
        used = [name for name, used_master in instances.items() if used_master == master]
        for port in view.ports:
            rows.append([master, port, str(len(used))]
                        + [f"{view.energies[port][state] * 1e12:.4f}" for state in names])
    header = ["master", "port", "macros"] + [names[state] for state in names]
    return ["Clock pin energy in pJ of each master's port by the state of its strobes, from its view.", ""] \
        + table(header, rows) + [""]


def pair_lines(counts, instances, views, pairs, pair_cycles, period_ns):
    pair_seconds = pair_cycles * period_ns * 1e-9
    rows = []
    total = 0.0
    for name in sorted(instances):
        energies = views[instances[name]].energies
        writes = reads = 0
        energy = 0.0
        for port in views[instances[name]].ports:
            counter = counts[(name, port)]
            writes += sum(count for state, count in counter.items() if state != "startup" and state[:2] == (1, 1))
            reads += sum(count for state, count in counter.items() if state != "startup" and state[0] and state[2])
            energy += sum(energies[port][state] * count for state, count in counter.items() if state != "startup")
        total += energy / pairs
        rows.append([macro_name(name), instances[name], f"{writes / pairs:g}", f"{reads / pairs:g}",
                     f"{energy / pairs * 1e9:.2f}", f"{energy / pairs / pair_seconds * 1e3:.3f}"])
    header = ["macro", "master", "writes", "reads", "nJ", "mW"]
    return ([f"Accesses and clock pin energy of each macro a pair, over {pairs} pairs, and its power with a "
             f"pair every {pair_cycles} cycles of {period_ns} ns.", ""] + table(header, rows)
            + ["", f"Clock pin energy of these macros a pair: {total * 1e9:.2f} nJ, "
                   f"{total / pair_seconds * 1e3:.3f} mW.", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--lib", required=True, action="append",
                        help="a master's Liberty view at the power corner, as MASTER=PATH, or as PATH for "
                             f"{TWO_PORT_MASTER}; once for each master")
    parser.add_argument("--master", action="append", default=[], metavar="PATTERN=MASTER",
                        help="master of the instances whose scope matches PATTERN, where the dump cannot tell")
    parser.add_argument("--instance", default=r"u_sram$", help="pattern of the macro instances' scopes")
    parser.add_argument("--start-ns", type=float, default=0.0, help="count edges from this time on")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--title", default="SRAM access energy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, to correct its power figure")
    parser.add_argument("--report", help="sign-off's report.json with power_mw")
    parser.add_argument("--top-scope", default="sundress_tpd_tb.dut.", help="dump scope of the design's top")
    parser.add_argument("--limits", help="limits file whose power_mw goal the corrected figure must meet")
    parser.add_argument("--expect-pj", type=float, help="total clock pin energy that the count must give, within 0.01 pJ")
    parser.add_argument("--pairs", type=int, help="pairs in the workload, for the energy of each macro a pair")
    parser.add_argument("--pair-cycles", type=int, help="pair period in clock cycles, with --pairs")
    arguments = parser.parse_args()
    if bool(arguments.activity) != bool(arguments.report):
        fail("--activity and --report go together")
    if bool(arguments.pairs) != bool(arguments.pair_cycles):
        fail("--pairs and --pair-cycles go together")

    views = read_views(arguments.lib)
    masters = []
    for entry in arguments.master:
        pattern, _, master = entry.rpartition("=")
        if not pattern or master not in views:
            fail(f"--master {entry} does not name a pattern and a master with a view")
        masters.append((pattern, master))
    instances, counts, first, last = read_dump(arguments.vcd, arguments.instance, arguments.start_ns, views, masters)
    if first is None:
        fail("no clock edge counted")
    cycles = round((last - first) / arguments.period_ns) + 1
    duration = cycles * arguments.period_ns

    names = {(1, 1, 0): "write", (1, 0, 1): "read", (1, 1, 1): "read and write",
             (0, 1, 0): "idle, WEN high", (0, 0, 1): "idle, REN high", (0, 1, 1): "idle, both high",
             (0, 0, 0): "idle", (1, 0, 0): "enabled, no strobe"}
    lines = [arguments.title, "=" * len(arguments.title), "",
             f"{cycles} clock edges of {arguments.period_ns} ns counted, {duration / 1e3:.1f} us, from the first "
             "edge at which a port's strobes are all known.", ""]
    if len(views) > 1:
        lines += master_lines(views, instances, names)
    header = ["macro", "port"] + [names[state] for state in names] + ["nJ", "mW"]
    rows = []
    total = 0.0
    for (name, port) in sorted(counts):
        counter = counts[(name, port)]
        if counter["unknown"]:
            fail(f"{name} port {port}: {counter['unknown']} edges with an unknown strobe")
        energies = views[instances[name]].energies[port]
        energy = sum(energies[state] * count for state, count in counter.items() if state != "startup")
        total += energy
        rows.append([macro_name(name), port] + [str(counter[state]) for state in names]
                    + [f"{energy * 1e9:.1f}", f"{energy / (duration * 1e-9) * 1e3:.3f}"])
    lines += ["Clock edges of each port by the state of its strobes, and their energy.", ""] + table(header, rows)
    counted = total / (duration * 1e-9)
    lines += ["", f"Clock pin energy of all macros: {total * 1e9:.1f} nJ, {counted * 1e3:.3f} mW.", ""]
    if arguments.pairs:
        lines += pair_lines(counts, instances, views, arguments.pairs, arguments.pair_cycles, arguments.period_ns)

    status = 0
    if arguments.expect_pj is not None:
        matches = abs(total * 1e12 - arguments.expect_pj) <= 0.01
        lines += [f"Expected {arguments.expect_pj:.4f} pJ, counted {total * 1e12:.4f} pJ: "
                  f"{'equal' if matches else 'different'}.", ""]
        status = 0 if matches else 1
    if arguments.activity:
        activity = read_activity(arguments.activity)
        figures = json.loads(read_text(arguments.report, "sign-off report")).get("figures", {})
        for key in ("power_mw", "macro_power_mw"):
            if key not in figures:
                fail(f"{arguments.report} has no figure {key}")
        estimate = 0.0
        for (name, port) in counts:
            if not name.startswith(arguments.top_scope):
                fail(f"{name} is not under {arguments.top_scope}")
            estimate += independent_estimate(views[instances[name]].energies[port], activity,
                                             name[len(arguments.top_scope):], port)
        corrected = figures["power_mw"] - estimate * 1e3 + counted * 1e3
        lines += [f"Sign-off's figure is {figures['power_mw']:.2f} mW, with {figures['macro_power_mw']:.2f} mW in the "
                  f"macros. Its clock pin power of the macros, from the strobes' static probabilities taken as "
                  f"independent, is {estimate * 1e3:.2f} mW, against {counted * 1e3:.2f} mW counted edge by edge, so "
                  f"the corrected figure is {corrected:.2f} mW.", ""]
        if arguments.limits:
            goals = [goal for goal in tomllib.load(open(arguments.limits, "rb")).get("goal", [])
                     if goal.get("figure") == "power_mw" and "max" in goal]
            if len(goals) != 1:
                fail(f"{arguments.limits} has {len(goals)} power_mw goals with a max")
            limit = goals[0]["max"]
            verdict = "meets" if corrected <= limit else "misses"
            lines += [f"The corrected figure {verdict} the goal of {limit:.1f} mW.", ""]
            status = status if corrected <= limit else 1
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
