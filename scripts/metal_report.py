#!/usr/bin/env python3
# ============================================================================
# metal_report.py
# Tables of the metal change for its run record
# ============================================================================
"""Read the metal revision's DEF and the ECO stage's change list, and write
the gates with their spares, places and distances to their loads, the
spares used by group, and the rerouted nets with their wire on each layer."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_splice import nets_section, routing  # noqa: E402


def components(text):
    """Instance name -> (master, x, y) in database units."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def pins(entry):
    text = entry[:entry.find("+ ")] if "+ " in entry else entry
    return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    gates, kinds, section = [], collections.OrderedDict(), None
    for line in open(arguments.change):
        if line.startswith("#"):
            section = line.split()[1]
            continue
        fields = line.split()
        if section == "gate" and fields:
            gates.append(fields)
        elif section == "net" and fields:
            kinds[fields[0]] = fields[1]

    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = components(text)
    _, _, nets = nets_section(text)
    outputs = {"sg13g2_mux2_2": "X"}

    lines = ["Gates of the change", "",
             f"{'gate':<14} {'type':<6} {'spare':<11} {'x um':>8} {'y um':>8}  {'loads (distance um)'}"]
    groups = collections.defaultdict(list)
    for name, kind, spare, x, y in gates:
        master, sx, sy = places[spare]
        output = outputs.get(master, "Y")
        loads = []
        for net, entry in nets.items():
            members = pins(entry)
            if (spare, output) in members:
                for inst, pin in members:
                    if inst == spare:
                        continue
                    _, lx, ly = places[inst]
                    loads.append(f"{inst}/{pin} ({(abs(lx - sx) + abs(ly - sy)) / dbu:.0f})")
        group = re.match(r"spare_(\d+)_", spare).group(1)
        groups[group].append(name)
        lines.append(f"{name:<14} {kind:<6} {spare:<11} {float(x):8.1f} {float(y):8.1f}  {', '.join(loads)}")

    lines += ["", "Spare groups used", ""]
    for group in sorted(groups, key=int):
        tie = places[f"spare_{group}_tie"]
        lines.append(f"group {group:>3} at ({tie[1] / dbu:7.1f}, {tie[2] / dbu:7.1f}) um: {', '.join(groups[group])}")

    lines += ["", "Nets routed", "", f"{'net':<52} {'kind':<9} {'um':>7}  wire by layer (um)"]
    totals = collections.Counter()
    for net, kind in kinds.items():
        segments, _, _ = routing(nets[net])
        by_layer = collections.Counter()
        for layer, (x1, y1), (x2, y2) in segments:
            by_layer[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
        totals.update(by_layer)
        layers = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(by_layer.items()))
        lines.append(f"{net.replace(chr(92), ''):<52} {kind:<9} {sum(by_layer.values()):7.0f}  {layers}")
    lines.append(f"{'all':<52} {'':<9} {sum(totals.values()):7.0f}  "
                 + ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(totals.items())))

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"metal_report: {len(gates)} gates in {len(groups)} spare groups, {len(kinds)} nets, "
          f"{sum(totals.values()):.0f} um of wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
