#!/usr/bin/env python3
# ============================================================================
# counter_splice.py
# Counter ECO's wiring spliced into the placed DEF
# ============================================================================
"""Writes the counter revision's DEF: the placed DEF with the routed nets of
the change taken from the router's DEF. Every net outside the change keeps
release 1.3's entry exactly, the nets that the patch removed are gone,
and each net of the change is listed with whether the router kept all of
its old wiring."""

import argparse
import collections
import re
import sys

from def_splice import covered, nets_section, pins, routing


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.3's routed DEF")
    parser.add_argument("--placed", required=True, help="DEF of the placed change")
    parser.add_argument("--routed", required=True, help="router's DEF with the change's nets")
    parser.add_argument("--patch", required=True, help="patch script, for the nets' kinds")
    parser.add_argument("--allowed", action="append", default=[],
                        help="files of net names that may differ from the start; any other must not")
    parser.add_argument("--routed-list", help="the nets that the router routed, whose wiring the splice takes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kinds = {}
    for line in open(arguments.patch):
        match = re.match(r"^counter_net \{(.*)\} (\S+) (\S+)", line)
        if match:
            kinds[unescape(match.group(1))] = match.group(2)

    start_text = open(arguments.start).read()
    placed_text = open(arguments.placed).read()
    routed_text = open(arguments.routed).read()
    _, _, start_nets = nets_section(start_text)
    body_start, end, placed_nets = nets_section(placed_text)
    _, _, routed_nets = nets_section(routed_text)
    start_plain = {unescape(n): n for n in start_nets}
    allowed = set()
    routed_list = set()
    if arguments.routed_list:
        routed_list.update(unescape(line.strip()) for line in open(arguments.routed_list) if line.strip())
    for path in arguments.allowed:
        allowed.update(unescape(line.strip()) for line in open(path) if line.strip())

    errors = []
    counts = collections.Counter()
    report_lines = []
    for name, entry in placed_nets.items():
        plain = unescape(name)
        start_entry = start_nets.get(name)
        # A net that the router routed takes the router's wiring, also where
        # its entry before routing equals the start's
        routed_here = arguments.routed_list and plain in routed_list
        if start_entry is not None and start_entry == entry and not routed_here:
            counts["held"] += 1
            continue
        kind = kinds.get(plain, "repair" if start_entry is None else "changed")
        if arguments.allowed and plain not in allowed:
            errors.append(f"{plain}: differs from the start but was routed in no pass")
        routed = routed_nets.get(name)
        if routed is None or "+ ROUTED" not in routed:
            if len(pins(entry)) > 1:
                errors.append(f"{plain}: no wiring in the router's DEF")
            continue
        if pins(routed) != pins(entry):
            errors.append(f"{plain}: pins differ between the placed and the router's DEF")
        if kind in ("extended", "changed"):
            old_segments, old_vias, old_patches = routing(start_entry)
            new_segments, new_vias, new_patches = routing(routed)
            lost = [s for s in old_segments if not covered(s, new_segments)]
            lost += list(old_vias - new_vias) + list(old_patches - new_patches)
            if lost:
                kind += "_mended"
        elif start_entry is not None and not arguments.allowed:
            errors.append(f"{plain}: outside the change but its entry differs from the start")
        placed_nets[name] = routed
        counts[kind] += 1
        segments, vias, patches = routing(routed)
        layers = sorted({s[0] for s in segments} | {p[0] for p in patches})
        report_lines.append(f"{plain} {kind} {','.join(layers)}")
    for name in start_nets:
        if name not in placed_nets and kinds.get(unescape(name)) != "removed":
            errors.append(f"{unescape(name)}: lost from the DEF but not removed by the patch")
    for plain, kind in kinds.items():
        if kind == "removed" and plain in start_plain and start_plain[plain] in placed_nets:
            errors.append(f"{plain}: removed by the patch but still in the DEF")

    body = "".join(placed_nets.values())
    with open(arguments.out, "w") as out:
        out.write(placed_text[:body_start] + body + placed_text[end:])
    with open(arguments.report, "w") as report:
        report.write("# net kind layers\n")
        report.write("\n".join(sorted(report_lines)) + "\n")
        report.write("# nets: " + ", ".join(f"{k} {n}" for k, n in sorted(counts.items())) + "\n")
        for error in errors:
            report.write(f"# error: {error}\n")
    for error in errors[:20]:
        print(f"counter_splice: {error}", file=sys.stderr)
    if errors:
        print(f"counter_splice: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print("counter_splice: PASS, " + ", ".join(f"{k} {n}" for k, n in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
