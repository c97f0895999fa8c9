# ============================================================================
# simulation.py
# Simulator runs and results of the project's checks
# ============================================================================
import json
import os
import shlex
import subprocess


def design_files(design_path):
    with open(design_path) as handle:
        return json.load(handle)["files"]


def simulate(simulator, top, log, files, plusargs=(), seed=1, timeout=120):
    """Run one simulation and return its exit status and log text."""
    if timeout <= 0:
        return -1, f"time limit of {timeout} s is not positive"
    command = shlex.split(simulator) + ["--seed", str(seed), "--timeout", str(timeout), top, log]
    command += list(files) + list(plusargs)

    # A log left from an earlier run must never be read as this run's result
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    if os.path.exists(log):
        os.remove(log)
    try:
        status = subprocess.run(command, timeout=timeout + 60).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return -1, f"simulator did not run: {error}"
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        return -1, f"no simulation log: {error}"
    if status == 124:
        text += f"\nsimulation ran past {timeout} s\n"
    return status, text


def finish(check, passed, figure, details, result_path):
    """Print and store the result, and return the exit code."""
    line = f"{check} {'PASS' if passed else 'FAIL'} {figure}"
    os.makedirs(os.path.dirname(result_path) or ".", exist_ok=True)
    with open(result_path, "w") as handle:
        for detail in details:
            handle.write(detail + "\n")
        handle.write(line + "\n")
    for detail in details:
        print(detail)
    print(line)
    return 0 if passed else 1
