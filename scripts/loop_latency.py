#!/usr/bin/env python3
# ============================================================================
# loop_latency.py
# Bank read to write-back delay of every pass
# ============================================================================
import argparse
import os
import re
import sys

from simulation import design_files, finish, simulate

BENCH = "tests/loop/loop_latency_tb.sv"
TOP = "loop_latency_tb"
PASSES = 12
LOOP_LIMIT = 20
EXPECTED = {"x": 15, "y/z": 11}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", "tools/sim.sh"))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out-dir", default="build/own")
    parser.add_argument("--result", default="build/own/loop_latency.txt")
    # Writes of one pass counted some edges late, to see the check fail
    parser.add_argument("--late-pass", type=int, default=0)
    parser.add_argument("--late-edges", type=int, default=0)
    arguments = parser.parse_args()

    log = os.path.join(arguments.out_dir, "loop_latency.log")
    plusargs = [f"+late_pass={arguments.late_pass}", f"+late_write={arguments.late_edges}"]
    status, text = simulate(arguments.simulator, TOP, log, design_files(arguments.design) + [BENCH],
                            plusargs, seed=arguments.seed, timeout=arguments.timeout)

    passes = re.findall(r"^LOOP pass (\d+) axis (\w) reads (\d+) writes (\d+) delay_min (-?\d+) delay_max (-?\d+)",
                        text, re.M)
    totals = re.search(r"^LOOP passes (\d+) decisions (\d+) unmatched_writes (\d+) unwritten_reads (\d+)", text, re.M)
    if len(passes) != PASSES or not totals:
        last = text.strip().splitlines()[-3:] if text.strip() else ["(empty log)"]
        return finish("loop-latency", False, "no result", [f"exit {status}: " + " | ".join(last)],
                      arguments.result)

    details = []
    faults = []
    delays = {"x": set(), "y/z": set()}
    for number, axis, reads, writes, low, high in passes:
        kind = "x" if axis == "x" else "y/z"
        delay = f"L {low} to {high}" if int(writes) else "no write-back"
        details.append(f"pass {number:>2} {axis}: {reads:>5} bank reads, {writes:>5} write-backs, {delay}")
        if int(number) < PASSES:
            if int(writes) != int(reads) or int(writes) == 0:
                faults.append(f"pass {number} wrote back {writes} of {reads} reads")
            delays[kind].update({int(low), int(high)})

    pass_count, decisions, unmatched, unwritten = (int(value) for value in totals.groups())
    details.append(f"{pass_count} passes, {decisions} output beats, {unmatched} writes without a read, "
                   f"{unwritten} reads never written back, exit {status}")
    if status != 0:
        faults.append(f"simulation exit {status}")
    if pass_count != PASSES or decisions != 512:
        faults.append("the pair did not run through twelve passes to its last output beat")
    if unmatched or unwritten:
        faults.append("reads and write-backs do not pair up")

    figures = []
    for kind, values in delays.items():
        if not values:
            faults.append(f"no {kind} write-back seen")
            continue
        figures.append(f"{kind} {'/'.join(str(value) for value in sorted(values))}")
        if len(values) > 1:
            faults.append(f"{kind} delay is not constant: {sorted(values)}")
        if max(values) > LOOP_LIMIT:
            faults.append(f"{kind} delay {max(values)} is above {LOOP_LIMIT}")
        if values != {EXPECTED[kind]}:
            details.append(f"note: {kind} delay differs from the specified {EXPECTED[kind]}")

    details += [f"fault: {fault}" for fault in faults]
    figure = f"L = {', '.join(figures)} cycles (limit {LOOP_LIMIT}, constant per pass type)"
    return finish("loop-latency", not faults, figure, details, arguments.result)


if __name__ == "__main__":
    sys.exit(main())
