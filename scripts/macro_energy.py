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
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"macro_energy: {message}")


# ----------------------------------------------------------------------------
# Liberty: clock pin energy by the state of the strobes
# ----------------------------------------------------------------------------
def clock_energies(path, port):
    text = open(path).read()
    start = text.find(f"pin({port}_CLK)")
    if start < 0:
        fail(f"{path}: no pin {port}_CLK")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[start:index]
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\)', body):
        state = []
        for name in ("MEN", "WEN", "REN"):
            term = re.search(rf"(!?)\s*{port}_{name}\b", when)
            if not term:
                fail(f"{path}: condition '{when}' does not name {port}_{name}")
            state.append(0 if term.group(1) else 1)
        energies[tuple(state)] = float(value) * 1e-12
    if len(energies) != 8:
        fail(f"{path}: {port}_CLK has {len(energies)} of the 8 strobe states")
    return energies


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
def read_dump(path, instance_pattern, start_ns):
    pins = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "B_CLK", "B_MEN", "B_WEN", "B_REN")
    scope = []
    codes = collections.defaultdict(list)
    instances = set()
    timescale = None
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
                if re.search(instance_pattern, name) and words[4] in pins:
                    codes[words[3]].append((name, words[4]))
                    instances.add(name)
            elif words[0] == "$enddefinitions":
                break
        if timescale is None:
            fail(f"{path}: no timescale")
        if not instances:
            fail(f"{path}: no instance matches {instance_pattern}")
        for name in instances:
            for pin in pins:
                if not any((name, pin) in entries for entries in codes.values()):
                    fail(f"{path}: {name} has no signal {pin}")

        value = {key: "x" for entries in codes.values() for key in entries}
        counts = {(name, port): collections.Counter() for name in instances for port in "AB"}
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
                    state = tuple(1 if value[(name, f"{port}_{strobe}")] == "1" else 0 for strobe in ("MEN", "WEN", "REN"))
                    unknown = any(value[(name, f"{port}_{strobe}")] not in "01" for strobe in ("MEN", "WEN", "REN"))
                    counter = counts[(name, port)]
                    if unknown and not any(key != "startup" for key in counter):
                        counter["startup"] += 1
                    else:
                        counter["unknown" if unknown else state] += 1
                        first = time if first is None else first
                        last = time
                value[key] = bit
    return counts, first, last


# ----------------------------------------------------------------------------
# Sign-off's figure for the same edges
# ----------------------------------------------------------------------------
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


def independent_estimate(energies, activity, instance, port):
    """Clock pin power as a tool that multiplies the strobes' static
    probabilities gives it, in watts."""
    probability = {}
    for strobe in ("MEN", "WEN", "REN"):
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
        for strobe, level in zip(("MEN", "WEN", "REN"), state):
            weight *= probability[strobe] if level else 1 - probability[strobe]
        power += energy * weight * rate
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--lib", required=True, help="the macro's Liberty view at the power corner")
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
    arguments = parser.parse_args()
    if bool(arguments.activity) != bool(arguments.report):
        fail("--activity and --report go together")

    energies = {port: clock_energies(arguments.lib, port) for port in "AB"}
    counts, first, last = read_dump(arguments.vcd, arguments.instance, arguments.start_ns)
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
    header = ["macro", "port"] + [names[state] for state in names] + ["nJ", "mW"]
    rows = []
    total = 0.0
    for (name, port) in sorted(counts):
        counter = counts[(name, port)]
        if counter["unknown"]:
            fail(f"{name} port {port}: {counter['unknown']} edges with an unknown strobe")
        energy = sum(energies[port][state] * count for state, count in counter.items() if state != "startup")
        total += energy
        rows.append([name.split(".")[-2] if "." in name else name, port] + [str(counter[state]) for state in names]
                    + [f"{energy * 1e9:.1f}", f"{energy / (duration * 1e-9) * 1e3:.3f}"])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += ["Clock edges of each port by the state of its strobes, and their energy.", "", rule,
              "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(len(header))) for row in rows]
    counted = total / (duration * 1e-9)
    lines += [rule, "", f"Clock pin energy of all macros: {total * 1e9:.1f} nJ, {counted * 1e3:.3f} mW.", ""]

    status = 0
    if arguments.expect_pj is not None:
        matches = abs(total * 1e12 - arguments.expect_pj) <= 0.01
        lines += [f"Expected {arguments.expect_pj:.4f} pJ, counted {total * 1e12:.4f} pJ: "
                  f"{'equal' if matches else 'different'}.", ""]
        status = 0 if matches else 1
    if arguments.activity:
        activity = read_activity(arguments.activity)
        figures = json.load(open(arguments.report)).get("figures", {})
        for key in ("power_mw", "macro_power_mw"):
            if key not in figures:
                fail(f"{arguments.report} has no figure {key}")
        estimate = 0.0
        for (name, port) in counts:
            if not name.startswith(arguments.top_scope):
                fail(f"{name} is not under {arguments.top_scope}")
            estimate += independent_estimate(energies[port], activity, name[len(arguments.top_scope):], port)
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
