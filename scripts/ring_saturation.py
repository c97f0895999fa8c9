#!/usr/bin/env python3
# ============================================================================
# ring_saturation.py
# Held FAILED_FRAMES unit test of the register ring
# ============================================================================
import argparse
import os
import re
import sys

from simulation import design_files, finish, simulate

BENCH = "tests/unit/ring_saturation_tb.sv"
TOP = "ring_saturation_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", "tools/sim.sh"))
    parser.add_argument("--design", default="design_metal.json")
    # An explicit file list replaces the design's, for RTL outside a design file
    parser.add_argument("--rtl", nargs="+", default=None)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out-dir", default="build/own/metal")
    parser.add_argument("--result", default="build/own/metal/ring_saturation.txt")
    # For RTL that must miss, such as the final revision's: passes only when
    # the test runs to its end and misses at least one check
    parser.add_argument("--expect-miss", action="store_true")
    arguments = parser.parse_args()
    check = "ring-saturation-bad" if arguments.expect_miss else "ring-saturation"

    files = arguments.rtl if arguments.rtl else design_files(arguments.design)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        return finish(check, False, "no result", [f"missing RTL file: {path}" for path in missing],
                      arguments.result)

    log = os.path.join(arguments.out_dir, "ring_saturation.log")
    status, text = simulate(arguments.simulator, TOP, log, files + [BENCH], seed=arguments.seed,
                            timeout=arguments.timeout)

    lines = [line for line in text.splitlines() if line.strip()]
    result = re.search(r"^ring_saturation_tb (PASS|FAIL): (.*)$", text, re.M)
    if not result:
        last = lines[-3:] if lines else ["(empty log)"]
        return finish(check, False, "no result", [f"exit {status}: " + " | ".join(last)],
                      arguments.result)

    misses = re.findall(r"^ring_saturation_tb: MISS (.*)$", text, re.M)
    held = re.findall(r"^ring_saturation_tb: (\d+) failed frames past 0xFFFF: FAILED_FRAMES ffff$", text, re.M)
    clear_cycle = re.search(r"clears in cycle (\d+) after the CLEAR write", text)

    details = [f"miss: {message}" for message in misses]
    if clear_cycle:
        details.append(f"the core clears {clear_cycle.group(1)} clk cycles after the ring samples the CLEAR write")
    details.append(f"{result.group(2)}, exit {status}")

    faults = []
    if not re.match(r"ring_saturation_tb (PASS|FAIL): ", lines[-1]):
        faults.append("the result line is not the last line of the log")
    if arguments.expect_miss:
        if result.group(1) != "FAIL" or not misses or status == 0:
            faults.append(f"no check missed on RTL that must miss (exit {status})")
    else:
        if status != 0:
            faults.append(f"simulation exit {status}")
        if result.group(1) != "PASS" or misses:
            faults.append(f"{len(misses)} checks missed")
    details += [f"fault: {fault}" for fault in faults]

    if arguments.expect_miss or faults:
        figure = result.group(2) + (f", first: {misses[0]}" if misses else "")
    else:
        figure = (f"FAILED_FRAMES held at 0xFFFF over {max((int(count) for count in held), default=0)} more "
                  f"failures, 1 after a CLEAR with a frame failing in its cycle, IDENT 0x7D03, {result.group(2)}")
    return finish(check, not faults, figure, details, arguments.result)


if __name__ == "__main__":
    sys.exit(main())
