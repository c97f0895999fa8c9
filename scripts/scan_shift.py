#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain
# ============================================================================
import argparse
import os
import re
import sys

from simulation import finish, simulate

BENCH = "tests/scan/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 9
CORE_CHAINS = 8
MARGIN = 16


def read_chains(path):
    """Chain index to its ordered flop names, with the length its header gives."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$", line)
            if header:
                current = int(header.group(1))
                if header.group(3) != header.group(1) or header.group(4) != header.group(1):
                    raise ValueError(f"chain {current} is not on scan_in[{current}] and scan_out[{current}]")
                chains[current] = {"clock": header.group(2), "length": int(header.group(5)), "flops": []}
            elif current is None:
                raise ValueError(f"flop before the first chain header: {line}")
            else:
                chains[current]["flops"].append(line.lstrip("\\"))
    return chains


def netlist_flops(path):
    """Names of the scan and plain flip-flops of a netlist."""
    scan, plain = set(), set()
    with open(path) as handle:
        for found in re.finditer(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(", handle.read(), re.M):
            name = found.group(2).lstrip("\\")
            (scan if found.group(1).startswith("sg13g2_sdf") else plain).add(name)
    return scan, plain


def measured_length(inputs, outputs, longest):
    """Every shift delay under which scan_out repeats scan_in exactly."""
    lengths = []
    for length in range(1, longest + 1):
        if all(outputs[cycle] in "01" and outputs[cycle] == inputs[cycle - length + 1]
               for cycle in range(length - 1, len(outputs))):
            lengths.append(length)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", "tools/sim.sh"))
    parser.add_argument("--netlist", default="build/flow/3_place.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--out-dir", default="build/own")
    parser.add_argument("--result", default="build/own/scan_shift.txt")
    arguments = parser.parse_args()

    missing = [path for path in (arguments.netlist, arguments.chains) if not os.path.isfile(path)]
    if missing:
        return finish("scan-shift", False, "stitched netlist missing",
                      [f"missing {path}" for path in missing], arguments.result)

    # Chain list against the netlist
    faults = []
    try:
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        return finish("scan-shift", False, "chain list unreadable", [str(error)], arguments.result)
    scan, plain = netlist_flops(arguments.netlist)

    # Spare flops stand outside the chains by design
    spares = {name for name in plain if re.match(r"spare_\d+_\d+$", name)}
    plain -= spares
    if spares:
        print(f"{len(spares)} spare flops outside the chains")
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index} header gives {chain['length']} flops, {len(chain['flops'])} listed")
        clock = "clk" if index < CORE_CHAINS else "ring_clk"
        if chain["clock"] != clock:
            faults.append(f"chain {index} is on {chain['clock']}, not {clock}")
        if chain["flops"] and re.search(r"_sync/meta", chain["flops"][-1]):
            faults.append(f"chain {index} ends on the first stage of a synchronizer, {chain['flops'][-1]}")
    if len(set(listed)) != len(listed):
        faults.append(f"{len(listed) - len(set(listed))} flops listed twice")
    absent = set(listed) - scan
    if absent:
        faults.append(f"{len(absent)} listed flops are not scan flops of the netlist, e.g. {sorted(absent)[0]}")
    unlisted = scan - set(listed)
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops are in no chain, e.g. {sorted(unlisted)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, e.g. {sorted(plain)[0]}")

    # Shift
    longest = max([len(chain["flops"]) for chain in chains.values()] + [1])
    segment = longest + MARGIN
    log = os.path.join(arguments.out_dir, "scan_shift.log")
    status, text = simulate(arguments.simulator, TOP, log, [arguments.netlist, BENCH],
                            [f"+segment={segment}"], timeout=arguments.timeout)
    trace = re.findall(r"^SCAN (\d+) ([01xz]{%d}) ([01xzXZ]{%d})$" % (CHAINS, CHAINS), text, re.M)
    if status != 0 or len(trace) != 3 * segment or "SCAN done" not in text:
        last = text.strip().splitlines()[-3:] if text.strip() else ["(empty log)"]
        return finish("scan-shift", False, "shift simulation did not complete",
                      [f"exit {status}, {len(trace)} of {3 * segment} cycles: " + " | ".join(last)] + faults,
                      arguments.result)

    details = [f"netlist {arguments.netlist}, chains {arguments.chains}, {3 * segment} shift cycles",
               f"{len(scan)} scan flops, {len(listed)} listed"]
    for index in range(CHAINS):
        bit = CHAINS - 1 - index
        inputs = [row[1][bit] for row in trace]
        outputs = [row[2][bit].lower() for row in trace]
        expected = len(chains[index]["flops"]) if index in chains else None
        lengths = measured_length(inputs, outputs, 2 * segment)
        shown = "/".join(str(length) for length in lengths) or "none"
        details.append(f"chain {index} ({chains.get(index, {}).get('clock', '?')}): listed {expected}, shifted {shown}")
        if lengths != [expected]:
            faults.append(f"chain {index} shifts through {shown} flops, {expected} listed")

    details += [f"fault: {fault}" for fault in faults]
    lengths = sorted(len(chain["flops"]) for chain in chains.values())
    figure = f"{len(chains)} chains, {lengths[0]} to {lengths[-1]} flops, {len(listed)} in all"
    return finish("scan-shift", not faults, figure, details, arguments.result)


if __name__ == "__main__":
    sys.exit(main())
