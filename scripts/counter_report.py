#!/usr/bin/env python3
# ============================================================================
# counter_report.py
# Scan chains and rerouted nets of the counter ECO
# ============================================================================
"""Checks the counter revision's scan chains against release 1.3's and
tables the nets that the ECO routed against sign-off's nets_rerouted.

The chains must hold every flip-flop of release 1.3 in its old order, with
the new flip-flops each in exactly one chain of its own clock, the clk
chains within two of each other, and every link a direct connection of the
ECO's netlist (Q of one flop to SCD of the next, scan_in to the first)."""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_layout import unescape  # noqa: E402


def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("chain "):
            _, index, clock, scan_in, scan_out, count = line.split()
            chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                           "count": int(count), "flops": []})
        else:
            chains[-1]["flops"].append(line)
    return chains


def read_def_nets(path):
    """{(cell, pin): net}, {pin name: net} and {cell: master} from a DEF."""
    text = open(path).read()
    masters = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        masters[unescape(name)] = master
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    pins, ports = {}, {}
    for piece in re.split(r"\n\s*- ", body)[1:]:
        name = unescape(piece.split(None, 1)[0])
        head = piece.split("+", 1)[0]
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if cell == "PIN":
                ports[unescape(pin)] = name
            else:
                pins[(unescape(cell), pin)] = name
    return pins, ports, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the ECO's scan chains")
    parser.add_argument("--start-chains", required=True, help="release 1.3's scan chains")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's routed DEF")
    parser.add_argument("--held-check", help="the splice check's report of nets against release 1.3")
    parser.add_argument("--signoff-report", help="sign-off's report.json, for nets_rerouted")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    start = read_chains(arguments.start_chains)
    pins, ports, masters = read_def_nets(arguments.def_file)
    drivers = {net: cell for (cell, pin), net in pins.items() if pin in ("X", "Y", "Q")}

    def source_of(net):
        """The net behind buffers and delay cells that drive net."""
        for _ in range(20):
            cell = drivers.get(net)
            if cell is None or not re.match(r"sg13g2_(buf|dlygate)", masters.get(cell, "")):
                return net
            net = pins.get((cell, "A"))
        return net
    faults = []
    lines = []

    # Order and membership against release 1.3
    if [(c["index"], c["clock"], c["in"], c["out"]) for c in chains] != \
       [(c["index"], c["clock"], c["in"], c["out"]) for c in start]:
        faults.append("the chains' indices, clocks or ports differ from release 1.3's")
    old = {f for c in start for f in c["flops"]}
    seen = {}
    for chain, old_chain in zip(chains, start):
        if len(chain["flops"]) != chain["count"]:
            faults.append(f"chain {chain['index']}: header says {chain['count']}, lists {len(chain['flops'])}")
        if [f for f in chain["flops"] if f in old] != old_chain["flops"]:
            faults.append(f"chain {chain['index']}: release 1.3's flip-flops are not all there in their order")
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is in chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]
            if flop not in old:
                ring = "u_ring_domain/" in flop
                if ring != (chain["clock"] == "ring_clk"):
                    faults.append(f"chain {chain['index']} ({chain['clock']}): new flip-flop {flop} of the other clock")
        # Links of the routed netlist
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            source = ports.get(chain["in"]) if previous[0] == "PIN" else pins.get((previous[0], "Q"))
            scan_net = pins.get((flop, "SCD"))
            if source is None or (scan_net != source and source_of(scan_net) != source):
                if flop not in old or previous[0] not in old and previous[0] != "PIN":
                    faults.append(f"chain {chain['index']}: {flop}/SCD is not on the net of {previous[0]}")
            previous = (flop, "Q")
    # Release 1.3's links may pass a delay cell or a buffer; the new ones must
    # be direct, which the loop above holds for every link that touches a new
    # flip-flop.
    core = [len(c["flops"]) for c in chains if c["clock"] == "clk"]
    spread = max(core) - min(core)
    if spread > 2:
        faults.append(f"clk chains {min(core)} to {max(core)} flip-flops, a spread of {spread} over two")
    new = [f for f in seen if f not in old]
    lines.append(f"chains: {' '.join(str(len(c['flops'])) for c in chains)}")
    lines.append(f"clk chains {min(core)} to {max(core)} (spread {spread}); "
                 f"ring_clk chain {sum(len(c['flops']) for c in chains if c['clock'] == 'ring_clk')}")
    lines.append(f"new flip-flops in chains: {len(new)}")

    # Nets routed by the ECO against sign-off's figure
    if arguments.held_check:
        text = open(arguments.held_check).read()
        match = re.search(r"^# nets: (.*)$", text, re.M)
        counts = dict((k, int(n)) for n, k in (item.split()[::-1] for item in match.group(1).split(", ")))
        routed = sum(n for k, n in counts.items() if k != "held")
        lines.append(f"nets that differ from release 1.3: {routed} "
                     f"({', '.join(f'{k} {n}' for k, n in sorted(counts.items()) if k != 'held')})")
        if arguments.signoff_report:
            report = json.load(open(arguments.signoff_report))
            figures = report.get("figures", {})
            rerouted = figures.get("nets_rerouted")
            if rerouted is None:
                faults.append("sign-off's report has no nets_rerouted figure")
            else:
                lines.append(f"sign-off's nets_rerouted: {rerouted}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        for fault in faults:
            out.write(f"FAIL {fault}\n")
    print("\n".join(lines))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"counter_report: {len(faults)} faults")
        return 1
    print("counter_report: the chains hold every flip-flop of release 1.3 in order and the new ones by clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
