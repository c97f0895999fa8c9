#!/usr/bin/env python3
# ============================================================================
# ring_counter.py
# Counter revision unit cases of the register ring
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys

from simulation import design_files, finish, simulate

BENCH = "tests/unit/ring_counter_tb.sv"
TOP = "ring_counter_tb"

CASES = ("ident", "carry", "read_across_carry", "answer_edge", "least_lag", "hold", "clear_cycle", "high_first",
         "writes", "core_reset", "ring_reset")

# Bad copies of the revision's RTL: name, file, sed expression. Each must make
# at least one case miss.
BAD_COPIES = (
    ("high_stuck_at_0", "register_ring_node.sv",
     r"s/response_data = corrected_bits_hi;/response_data = 16'h0000;/"),
    ("count_wraps", "register_ring_core.sv",
     r"s/if (&corrected_count\[31:16\]) begin/if (1'b0) begin/"),
    ("low_half_not_held", "register_ring_core.sv",
     r"s/corrected_count\[15:0\] | {16{corrected_held}}/corrected_count[15:0]/"),
    ("latch_on_reads_only", "register_ring_node.sv",
     r"s/latch_hi = answer & (packet_address/latch_hi = answer \& ~packet_write \& (packet_address/"),
    ("latch_kept_in_ring_reset", "register_ring_node.sv",
     r"s/corrected_bits_hi\[\([0-9]*\):\([0-9]*\)\] <= 8'h00;/"
     r"corrected_bits_hi[\1:\2] <= corrected_bits_hi[\1:\2];/"),
    ("clear_drops_its_cycle", "register_ring_core.sv",
     r"s/corrected_count <= {27'd0, flip_total};/corrected_count <= 32'd0;/"),
    ("high_from_live_copy", "register_ring_node.sv",
     r"s/response_data = corrected_bits_hi;/response_data = corrected_bits_copy[31:16];/"),
    ("latch_after_answering_edge", "register_ring_node.sv",
     r"s/<= corrected_bits_copy\[\([0-9]*\)\(:[0-9]*\)\];/"
     r"<= snapshot_load ? snapshot_held[\1+48\2+48] : corrected_bits_copy[\1\2];/"),
    ("hold_kept_by_clear", "register_ring_core.sv",
     r"/corrected_count <= {27'd0, flip_total};/{n;s/corrected_held  <= 1'b0;/corrected_held  <= corrected_held;/}"),
    ("latch_never_loaded", "register_ring_node.sv",
     r"s/latch_hi = answer & (packet_address == ADDRESS_CORRECTED_BITS);/latch_hi = 1'b0;/"),
    ("copy_loaded_every_edge", "register_ring_node.sv",
     r"s/snapshot_load = snapshot_request_sync & ~snapshot_ack;/snapshot_load = 1'b1;/"),
    ("ident_of_release_1_3", "register_ring_node.sv",
     r"s/IDENT_VALUE             = 16'h7D04;/IDENT_VALUE             = 16'h7D03;/"),
)


def run_case(arguments, files, name, out_dir):
    """Run one case and return (verdict, misses, summary)."""
    log = os.path.join(out_dir, f"{name}.log")
    status, text = simulate(arguments.simulator, TOP, log, files + [BENCH], [f"+case={name}"],
                            seed=arguments.seed, timeout=arguments.timeout)
    lines = [line for line in text.splitlines() if line.strip()]
    result = re.search(rf"^ring_counter_tb {name} (PASS|FAIL): (.*)$", text, re.M)
    misses = re.findall(r"^ring_counter_tb: MISS (.*)$", text, re.M)
    if not result or not re.match(r"ring_counter_tb \S+ (PASS|FAIL): ", lines[-1]):
        last = " | ".join(lines[-3:]) if lines else "(empty log)"
        return "no result", misses, f"exit {status}: {last}"
    if result.group(1) == "PASS" and status == 0 and not misses:
        return "PASS", misses, result.group(2)
    if result.group(1) == "FAIL" and status != 0 and misses:
        return "FAIL", misses, result.group(2)
    return "no result", misses, f"{result.group(1)} with exit {status} and {len(misses)} misses"


def run_cases(arguments, files, out_dir, cases):
    outcomes = {}
    for name in cases:
        outcomes[name] = run_case(arguments, files, name, out_dir)
    return outcomes


def good_run(arguments, files, cases):
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        return finish("ring-counter", False, "no result", [f"missing RTL file: {path}" for path in missing],
                      arguments.result)

    outcomes = run_cases(arguments, files, arguments.out_dir, cases)
    details = []
    for name, (verdict, misses, summary) in outcomes.items():
        details.append(f"case {name} {verdict}: {summary}")
        details += [f"  miss: {message}" for message in misses[:5]]
    passed = sum(1 for verdict, _, _ in outcomes.values() if verdict == "PASS")
    return finish("ring-counter", passed == len(cases), f"{passed} of {len(cases)} cases passed", details,
                  arguments.result)


def bad_copies(arguments, files, cases):
    details = []
    caught = 0
    for name, unit, expression in BAD_COPIES:
        folder = os.path.join(arguments.out_dir, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        copies = []
        for path in files:
            copy = os.path.join(folder, os.path.basename(path))
            shutil.copyfile(path, copy)
            copies.append(copy)
        target = os.path.join(folder, unit)
        original = open(target).read()
        subprocess.run(["sed", "-i", "-e", expression, target], check=True)

        # A sed that matches nothing leaves a good copy, which must not pass
        if open(target).read() == original:
            details.append(f"bad copy {name}: the edit of {unit} matched nothing")
            continue

        outcomes = run_cases(arguments, copies, folder, cases)
        failing = [case for case, (verdict, _, _) in outcomes.items() if verdict == "FAIL"]
        unclear = [case for case, (verdict, _, _) in outcomes.items() if verdict == "no result"]
        if failing:
            caught += 1
            first = outcomes[failing[0]][1][0]
            details.append(f"bad copy {name}: caught by {', '.join(failing)} (first: {first})")
        else:
            details.append(f"bad copy {name}: NOT caught")
        for case in unclear:
            details.append(f"  case {case} gave no result: {outcomes[case][2]}")
    return finish("ring-counter-bad", caught == len(BAD_COPIES),
                  f"{caught} of {len(BAD_COPIES)} bad copies caught", details, arguments.result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", "tools/sim.sh"))
    parser.add_argument("--design", default="design_counter.json")
    # An explicit file list replaces the design's, for RTL outside a design file
    parser.add_argument("--rtl", nargs="+", default=None)
    parser.add_argument("--case", nargs="+", choices=CASES, default=list(CASES))
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out-dir", default="build/own/counter/ring_counter")
    parser.add_argument("--result", default="build/own/counter/ring_counter.txt")
    # Runs every case on each bad copy, made in --out-dir, and passes only
    # when every copy makes a case miss
    parser.add_argument("--bad-copies", action="store_true")
    arguments = parser.parse_args()

    files = arguments.rtl if arguments.rtl else design_files(arguments.design)
    if arguments.bad_copies:
        return bad_copies(arguments, files, arguments.case)
    return good_run(arguments, files, arguments.case)


if __name__ == "__main__":
    sys.exit(main())
