#!/usr/bin/env python3
# ============================================================================
# workload_equal.py
# Workload pair period and latency against a released level's
# ============================================================================
# The figures of a sign-off report must equal those that the released
# level's sign-off recorded in the run table's figures file.
import argparse
import csv
import json
import sys

FIGURES = ("bench_pair_cycles", "bench_pair_latency_cycles", "bench_pair_latency_spread_cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off")
    parser.add_argument("--recorded", required=True, help="runs/signoff.csv")
    parser.add_argument("--level", required=True, help="the released level whose row is compared")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            figures = json.load(handle)["figures"]
        with open(arguments.recorded) as handle:
            recorded = {row["figure"]: row["value"] for row in csv.DictReader(handle) if row["name"] == arguments.level}
    except (OSError, KeyError, ValueError) as error:
        print(f"workload equal: FAIL, {error}")
        return 1

    faults = 0
    for name in FIGURES:
        if name not in figures or name not in recorded:
            print(f"workload equal: FAIL, {name} is missing from the report or from {arguments.level}'s row")
            faults += 1
            continue
        mine, theirs = float(figures[name]), float(recorded[name])
        same = mine == theirs
        print(f"workload equal: {name} {mine:g} against {arguments.level}'s {theirs:g}: {'equal' if same else 'DIFFERENT'}")
        if not same:
            faults += 1
    print("workload equal: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
