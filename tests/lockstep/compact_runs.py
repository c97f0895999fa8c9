#!/usr/bin/env python3
# ============================================================================
# compact_runs.py
# Lockstep, unit and coverage runs of the compact derivative
# ============================================================================
import argparse
import collections
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from simulation import design_files, finish, simulate  # noqa: E402

LOCKSTEP_BENCH = "tests/lockstep/compact_lockstep_tb.sv"
LOCKSTEP_TOP = "compact_lockstep_tb"
UNIT_BENCH = "tests/unit/compact_input_buffer_tb.sv"
UNIT_TOP = "compact_input_buffer_tb"
UNIT_FILES = ("clock_gate.sv", "sram_1p_256x64.sv", "input_buffer.sv")
RELEASE_UNIT_FILES = ("clock_gate.sv", "sram_2p_512x32.sv", "input_buffer.sv")

LOCKSTEP_KINDS = ("ready", "linerate", "random", "midpair", "core_reset", "ring_reset", "both_resets")
LOCKSTEP_RUNS = tuple(f"{kind}:{seed}" for kind in LOCKSTEP_KINDS for seed in (1, 2, 3))
UNIT_SEEDS = (1, 2, 3)

# The assertions are taken out of every bad copy, so that the port
# comparison or the unit's own checks must find the fault.
NO_ASSERTIONS = r"/: assert (/d"

# Bad copies of the derivative's input buffer for the lockstep: name, sed
# expressions. Each must make a port differ in some run.
WRITE_IN_READ_CYCLE = (
    r"s/^  assign ram_write = ram_read ? 2'b00 : write_q;$/  assign ram_write = write_q;/",
    r"s/ || (write_q\[[01]\] && ram_read);$/;/",
    r"s/^    \.write    (!ram_read),$/    .write    (ram_write != 2'b00),/")
HALVES_SWAPPED = (
    r"s/write_data_q    <= {llr_in_data, even_data_q};/write_data_q    <= {even_data_q, llr_in_data};/",)
READY_EARLY = (r"s/^                    : read_count_step != 10'd0;$/                    : 1'b1;/",)

LOCKSTEP_BAD_COPIES = (
    ("write_in_read_cycle", WRITE_IN_READ_CYCLE),
    ("write_one_cycle_late", (
        r"s/^  assign ram_write = ram_read ? 2'b00 : write_q;$/  logic [1:0] write_late_q;\n"
        r"  always_ff @(posedge clk or negedge rst_n) if (!rst_n) write_late_q <= 2'b00;"
        r" else write_late_q <= ram_read ? 2'b00 : write_q;\n"
        r"  assign ram_write = ram_read ? 2'b00 : write_late_q;/",)),
    ("word_halves_swapped", HALVES_SWAPPED),
    ("odd_half_row_from_low_half", (
        r"s/frame1_data <= odd_done ? high1_q : read_data_1\[31:0\];/frame1_data <= read_data_1[31:0];/",)),
    ("ready_before_word_0_is_read", READY_EARLY),
)

# Bad copies for the unit test: name, then edits of (file, sed expressions,
# name of a new file that takes the edited text, or None to edit in place).
# The first two are the surviving mutants 16 and 105 of the sign-off draw,
# both on u_llr_ram_1 alone, so the first gives that instance a wrapper of
# its own.
UNIT_BAD_COPIES = (
    ("ram_1_read_strobe_in_writes", (
        ("input_buffer.sv", (r"s/^  sram_1p_256x64 u_llr_ram_1 (/  sram_1p_256x64_read_through u_llr_ram_1 (/",),
         None),
        ("sram_1p_256x64.sv", (r"s/^module sram_1p_256x64 (/module sram_1p_256x64_read_through (/",
                               r"s/^  assign read_strobe  = macro_enable & ~write;$/  assign read_strobe  = macro_enable;/"),
         "sram_1p_256x64_read_through.sv"))),
    ("ram_1_enable_stuck_high", (
        ("input_buffer.sv", (r"s/^    \.enable   (ram_read || ram_write\[1\]),$/    .enable   (1'b1),/",), None),)),
    ("scan_enable_ignored", (
        ("sram_1p_256x64.sv", (r"s/^  assign macro_enable = enable & ~scan_en;$/  assign macro_enable = enable;/",),
         None),)),
    ("write_in_read_cycle", (("input_buffer.sv", WRITE_IN_READ_CYCLE, None),)),
    ("word_halves_swapped", (("input_buffer.sv", HALVES_SWAPPED, None),)),
    ("ready_before_word_0_is_read", (("input_buffer.sv", READY_EARLY, None),)),
)

COVERAGE_UNITS = ("input_buffer.sv", "sram_1p_256x64.sv")


# ----------------------------------------------------------------------------
# Simulation runs
# ----------------------------------------------------------------------------

def lockstep_run(arguments, files, out_dir, run):
    """Run one lockstep kind and seed, and return (verdict, text)."""
    kind, seed = run.split(":")
    log = os.path.join(out_dir, f"{kind}_{seed}.log")
    status, text = simulate(arguments.simulator, LOCKSTEP_TOP, log, files + [LOCKSTEP_BENCH],
                            [f"+test={kind}", f"+seed={seed}"], seed=int(seed), timeout=arguments.timeout)
    lines = [line for line in text.splitlines() if line.strip()]
    summary = next((line for line in lines if line.startswith(f"lockstep {kind} seed")), "")
    difference = re.search(r"^LOCKSTEP FAIL: (\S+ differs .*)$", text, re.M)
    if status == 0 and lines and lines[-1] == "LOCKSTEP PASS" and summary:
        return "PASS", summary
    if status != 0 and difference:
        return "DIFFERS", difference.group(1)
    last = " | ".join(lines[-3:]) if lines else "(empty log)"
    return "no result", f"exit {status}: {last}"


def unit_run(arguments, files, out_dir, seed, compact):
    """Run the unit test once, and return (verdict, text, log text)."""
    name = "compact" if compact else "release14"
    log = os.path.join(out_dir, f"{name}_{seed}.log")
    defines = ["+define+COMPACT_UNIT"] if compact else []
    status, text = simulate(arguments.simulator, UNIT_TOP, log, defines + files + [UNIT_BENCH], [f"+seed={seed}"],
                            seed=seed, timeout=arguments.timeout)
    lines = [line for line in text.splitlines() if line.strip()]
    result = re.search(rf"^{UNIT_TOP} (PASS|FAIL): (.*)$", text, re.M)
    misses = re.findall(rf"^{UNIT_TOP}: MISS (.*)$", text, re.M)
    if result and result.group(1) == "PASS" and status == 0 and not misses:
        return "PASS", result.group(2), text
    if result and result.group(1) == "FAIL" and status != 0 and misses:
        return "FAIL", misses[0], text
    last = " | ".join(lines[-3:]) if lines else "(empty log)"
    return "no result", f"exit {status}: {last}", text


def make_bad_copy(folder, sources, edits):
    """Copy the sources into folder and apply the edits; return the copies or None."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in sources:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    for target, expressions, new_name in edits:
        source = os.path.join(folder, target)
        edited = os.path.join(folder, new_name) if new_name else source
        original = open(source).read()
        command = ["sed"]
        for expression in list(expressions) + [NO_ASSERTIONS]:
            command += ["-e", expression]
        text = subprocess.run(command + [source], check=True, capture_output=True, text=True).stdout
        with open(edited, "w") as handle:
            handle.write(text)

        # A sed that matches nothing leaves a good copy, which must not pass
        if text in (original, re.sub(r"^.*: assert \(.*\n", "", original, flags=re.M)):
            return None
        if new_name:
            copies.insert(0, edited)
    return copies


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def lockstep(arguments):
    files = release_files(arguments) + design_files(arguments.design)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        return finish("compact-lockstep", False, "no result", [f"missing RTL file: {missing[0]}"], arguments.result)
    details = []
    passed = 0
    cycles = 0
    pairs = 0
    for run in arguments.runs:
        verdict, text = lockstep_run(arguments, files, arguments.out_dir, run)
        details.append(f"{run} {verdict}: {text}")
        if verdict == "PASS":
            passed += 1
            figures = re.search(r": (\d+) clk and .* (\d+) pairs decoded", text)
            cycles += int(figures.group(1))
            pairs += int(figures.group(2))
    figure = f"{passed} of {len(arguments.runs)} runs equal, {cycles} clk cycles and {pairs} decoded pairs compared"
    return finish("compact-lockstep", passed == len(arguments.runs), figure, details, arguments.result)


def lockstep_bad(arguments):
    release = release_files(arguments)
    compact = design_files(arguments.design)
    details = []
    caught = 0
    for name, expressions in LOCKSTEP_BAD_COPIES:
        folder = os.path.join(arguments.out_dir, name)
        copies = make_bad_copy(folder, compact, (("input_buffer.sv", expressions, None),))
        if copies is None:
            details.append(f"bad copy {name}: the edit of input_buffer.sv matched nothing")
            continue
        found = None
        for run in arguments.runs:
            verdict, text = lockstep_run(arguments, release + copies, folder, run)
            if verdict == "DIFFERS":
                found = f"{run}: {text}"
                break
            if verdict == "no result":
                details.append(f"  bad copy {name}, run {run} gave no result: {text}")
        if found:
            caught += 1
            details.append(f"bad copy {name}: caught by {found}")
        else:
            details.append(f"bad copy {name}: NOT caught")
    return finish("compact-lockstep-bad", caught == len(LOCKSTEP_BAD_COPIES),
                  f"{caught} of {len(LOCKSTEP_BAD_COPIES)} bad copies caught", details, arguments.result)


def unit_sources(arguments, compact):
    if compact:
        folder = os.path.dirname(design_files(arguments.design)[0])
        return [os.path.join(folder, name) for name in UNIT_FILES]
    folder = os.path.dirname(design_files(arguments.release_design)[0])
    return [os.path.join(folder, name) for name in RELEASE_UNIT_FILES]


def unit(arguments):
    details = []
    passed = 0
    total = 0

    # The model is held to release 1.4's unit first
    for compact in (False, True):
        files = unit_sources(arguments, compact)
        missing = [path for path in files if not os.path.exists(path)]
        if missing:
            return finish("compact-unit", False, "no result", [f"missing RTL file: {missing[0]}"], arguments.result)
        for seed in UNIT_SEEDS:
            verdict, text, _ = unit_run(arguments, files, arguments.out_dir, seed, compact)
            total += 1
            passed += verdict == "PASS"
            details.append(f"{'derivative' if compact else 'release 1.4'} seed {seed} {verdict}: {text}")
    return finish("compact-unit", passed == total, f"{passed} of {total} runs passed", details, arguments.result)


def unit_bad(arguments):
    sources = unit_sources(arguments, True)
    details = []
    caught = 0
    for name, edits in UNIT_BAD_COPIES:
        folder = os.path.join(arguments.out_dir, name)
        copies = make_bad_copy(folder, sources, edits)
        if copies is None:
            details.append(f"bad copy {name}: an edit matched nothing")
            continue
        verdict, text, _ = unit_run(arguments, copies, folder, UNIT_SEEDS[0], True)
        if verdict == "FAIL":
            caught += 1
            details.append(f"bad copy {name}: caught, {text}")
        else:
            details.append(f"bad copy {name}: NOT caught ({verdict}: {text})")
    return finish("compact-unit-bad", caught == len(UNIT_BAD_COPIES),
                  f"{caught} of {len(UNIT_BAD_COPIES)} bad copies caught", details, arguments.result)


def coverage_points(folder):
    """Sum the line and branch points of each unit over every run's data file."""
    points = collections.defaultdict(int)
    for path in sorted(glob.glob(os.path.join(folder, "*.dat"))):
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
                if not match:
                    continue
                fields = dict(field.split("\x02", 1) for field in match.group(1).split("\x01") if "\x02" in field)
                name = os.path.basename(fields.get("f", ""))
                if name in COVERAGE_UNITS and fields.get("t") in ("line", "branch"):
                    key = (name, fields["t"], int(fields.get("l", 0)), fields.get("n", ""), fields.get("o", ""))
                    points[key] += int(match.group(2))
    return points


def coverage(arguments):
    details = []
    arms = collections.OrderedDict()
    files = unit_sources(arguments, True)
    for seed in UNIT_SEEDS:
        verdict, text, log = unit_run(arguments, files, arguments.out_dir, seed, True)
        if verdict != "PASS":
            return finish("compact-coverage", False, "no result", [f"unit seed {seed} {verdict}: {text}"],
                          arguments.result)
        for name, count in re.findall(rf"^{UNIT_TOP}: arm (.+?)\s+(\d+)$", log, re.M):
            arms[name] = arms.get(name, 0) + int(count)
    if not arms:
        return finish("compact-coverage", False, "no result", ["the unit test printed no arm counts"],
                      arguments.result)
    details.append(f"unit test, seeds {', '.join(str(seed) for seed in UNIT_SEEDS)} together:")
    for name, count in arms.items():
        details.append(f"  {name:<38} {count:>8}")
    reached = sum(1 for count in arms.values() if count > 0)

    # Line and branch points of the top-level bench, from sign-off's coverage
    points = coverage_points(arguments.coverage_data)
    if not points:
        details.append(f"no coverage data for {', '.join(COVERAGE_UNITS)} in {arguments.coverage_data}")
        return finish("compact-coverage", False, "no result", details, arguments.result)
    top_level = []
    for name in COVERAGE_UNITS:
        for kind in ("line", "branch"):
            keys = [key for key in points if key[0] == name and key[1] == kind]
            hit = sum(1 for key in keys if points[key] > 0)
            top_level.append(hit == len(keys))
            if keys:
                details.append(f"top-level bench, {name} {kind} points: {hit} of {len(keys)}")
            else:
                details.append(f"top-level bench, {name}: no {kind} points (continuous assignments only)")
            details += [f"  not reached: line {key[2]} {key[4]}" for key in sorted(keys) if points[key] == 0]
    figure = f"unit arms {reached} of {len(arms)} (one ruled out by the schedule), top-level points " \
             f"{'all' if all(top_level) else 'not all'} reached"
    return finish("compact-coverage", reached == len(arms) - 1 and all(top_level), figure, details,
                  arguments.result)


def release_files(arguments):
    with open(arguments.release_files) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("lockstep", "lockstep-bad", "unit", "unit-bad", "coverage"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", "tools/sim.sh"))
    parser.add_argument("--design", default="design_compact.json")
    parser.add_argument("--release-design", default="design_counter.json")
    parser.add_argument("--release-files", default="build/compact_verif/release14_rtl/files.txt")
    parser.add_argument("--runs", nargs="+", default=list(LOCKSTEP_RUNS))
    parser.add_argument("--coverage-data", default="build/signoff/compact_mutants/coverage/line0")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--out-dir", default="build/compact_verif/lockstep")
    parser.add_argument("--result", default="build/compact_verif/lockstep.txt")
    arguments = parser.parse_args()

    checks = {"lockstep": lockstep, "lockstep-bad": lockstep_bad, "unit": unit, "unit-bad": unit_bad,
              "coverage": coverage}
    return checks[arguments.check](arguments)


if __name__ == "__main__":
    sys.exit(main())
