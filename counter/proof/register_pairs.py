#!/usr/bin/env python3
# ============================================================================
# register_pairs.py
# Register bits that the ring proof pairs
# ============================================================================

import json
import re
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$dffsr", "$dffsre"}
UNIT = "u_register_ring."


def fail(message):
    sys.exit(f"register_pairs: {message}")


def register_bits(module):
    """Every register bit of the ring, named by its register and index"""
    wires = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                wires.setdefault(bit, []).append((name, index))

    named = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in REGISTERS:
            continue
        own = re.sub(r"\[.*\]$", "", cell_name.removeprefix("$driver$"))
        for bit in cell["connections"]["Q"]:
            candidates = wires.get(bit, [])
            chosen = [entry for entry in candidates if entry[0] == own]
            if not chosen:
                chosen = sorted(candidates, key=lambda entry: (-entry[0].count("."), entry[0]))
            if not chosen:
                fail(f"{cell_name} drives an unnamed bit")
            named[bit] = chosen[0]
    return {bit: name for bit, name in named.items() if name[0].startswith(UNIT)}


def ranges(names):
    """name[high:low] for each run of consecutive bits"""
    runs = []
    for name, index in sorted(names):
        if runs and runs[-1][0] == name and runs[-1][2] == index - 1:
            runs[-1][2] = index
        else:
            runs.append([name, index, index])
    return {f"{name}[{high}:{low}]" for name, low, high in runs}


# ----------------------------------------------------------------------------
# Both sides
# ----------------------------------------------------------------------------

if len(sys.argv) != 7:
    sys.exit("usage: register_pairs.py UNITS.json UNMATCHED RELEASE_UNIT COUNTER_UNIT RELEASE.unpaired COUNTER.unpaired")

units_json, unmatched_file, release_unit, counter_unit, release_expected, counter_expected = sys.argv[1:]
modules = json.load(open(units_json))["modules"]
release = modules[release_unit]
counter = modules[counter_unit]
unmatched = {line.strip() for line in open(unmatched_file) if line.strip()}

# Names that equiv_make pairs: public, the same width and not left out
paired_names = {name for name in release["netnames"].keys() & counter["netnames"].keys()
                if not name.startswith("$") and name not in unmatched
                and len(release["netnames"][name]["bits"]) == len(counter["netnames"][name]["bits"])}

exit_status = 0
figures = []
for label, module, expected_file in (("release 1.3", release, release_expected),
                                     ("revision", counter, counter_expected)):
    paired_bits = {bit for name in paired_names for bit in module["netnames"][name]["bits"] if isinstance(bit, int)}
    registers = register_bits(module)
    unpaired_bits = [name for bit, name in registers.items() if bit not in paired_bits]
    unpaired = ranges(unpaired_bits)
    expected = {line.strip() for line in open(expected_file) if line.strip()}
    figures.append(f"{label} {len(registers) - len(unpaired_bits)} of {len(registers)}")

    for name in sorted(unpaired - expected):
        print(f"register_pairs: {label}: {name} has no partner")
        exit_status = 1
    for name in sorted(expected - unpaired):
        print(f"register_pairs: {label}: {name} was expected without a partner")
        exit_status = 1

print(f"register_pairs: register bits paired: {', '.join(figures)}")
sys.exit(exit_status)
