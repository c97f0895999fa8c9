#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Outputs known after reset, RTL and netlist
# ============================================================================
import argparse
import os
import re
import sys

from simulation import design_files, finish, simulate

BENCH = "tests/reset/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"


def check_view(view, files, arguments):
    """Simulate one view and return (passed, summary)."""
    log = os.path.join(arguments.out_dir, f"reset_xcheck_{view}.log")
    status, text = simulate(arguments.simulator, TOP, log, files + [BENCH],
                            [f"+reset_ns={arguments.reset_ns}"], timeout=arguments.timeout)
    samples = re.search(r"^XCHECK reset_ns \S+ clk_checks (\d+) ring_checks (\d+)", text, re.M)
    known = re.search(r"^XCHECK known_from clk_edge (\d+) ring_edge (\d+)", text, re.M)
    errors = re.search(r"^XCHECK errors core (\d+) ring (\d+)", text, re.M)
    if not (samples and known and errors):
        last = text.strip().splitlines()[-3:] if text.strip() else ["(empty log)"]
        return False, f"{view}: no result (exit {status}): " + " | ".join(last)

    clk_checks, ring_checks = int(samples.group(1)), int(samples.group(2))
    clk_edge, ring_edge = (int(value) for value in known.groups())
    unknown = int(errors.group(1)) + int(errors.group(2))
    summary = (f"{view}: {unknown} bad samples in {clk_checks} clk and {ring_checks} ring_clk cycles, "
               f"known from clk edge {clk_edge} and ring_clk edge {ring_edge} after assertion, exit {status}")
    for line in re.findall(r"^XCHECK ERROR.*$", text, re.M)[:5]:
        summary += "\n  " + line
    passed = status == 0 and unknown == 0 and clk_checks > 0 and ring_checks > 0
    return passed, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", "tools/sim.sh"))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--reset-ns", type=float, default=510.0)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--out-dir", default="build/own")
    parser.add_argument("--result", default="build/own/reset_xcheck.txt")
    arguments = parser.parse_args()

    views = [("rtl", design_files(arguments.design))]
    for path in arguments.netlist:
        views.append((os.path.basename(path).removesuffix(".v"), [path]))

    details = [f"resets {arguments.reset_ns:g} ns, both together, from an unknown state"]
    passed = True
    for view, files in views:
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            view_passed, summary = False, f"{view}: missing {' '.join(missing)}"
        else:
            view_passed, summary = check_view(view, files, arguments)
        details.append(("PASS " if view_passed else "FAIL ") + summary)
        passed = passed and view_passed

    figure = f"{len(views)} views, outputs known after a {arguments.reset_ns:g} ns reset" if passed \
        else "unknown or wrong outputs after reset, or a view that did not run"
    return finish("reset-xcheck", passed, figure, details, arguments.result)


if __name__ == "__main__":
    sys.exit(main())
