#!/usr/bin/env python3
# ============================================================================
# siso_stages.py
# Mutant's stage inputs split on the design's valid bits
# ============================================================================
# For every register of the mutant that reads a register of Hamming stage k,
# the cone of its input is copied with each stage-k register of the mutant
# replaced by the design's, and the register takes
#
#   valid[k] ? copy : own input
#
# with valid[k] the design's. In every state that meets the lemma of stage k
# (valid[k] implies equal stage-k registers) the copy equals the own input,
# so the transition is unchanged in every state that the induction step
# starts from. The copy is the design's own cone cell for cell, so opt_merge
# joins the two and the solver sees one circuit.

import json
import re
import sys

REGISTERS = ("$dff", "$dffe", "$aldff", "$adff")
STAGE_OF = {
    "pair_with_0": 1, "pair_without_0": 1, "hard_parity": 1, "hard_syndrome": 1,
    "branch": 2, "hard_parity_2": 2, "hard_syndrome_2": 2,
    "pair_metric": 3, "branch_3": 3, "hard_parity_3": 3, "low_sum": 3, "high_sum": 3,
    "through": 4, "subset": 4,
    "group_high": 5, "group_low": 5,
    "minimum_same": 6, "minimum_other": 6,
}
PATH = "u_hamming_siso."


def fail(message):
    sys.exit(f"siso_stages: {message}")


def one(value):
    return format(value, "032b")


def key(name):
    name = re.sub(r"^\$(driver\$|memory\\)u_(design|mutant)\.", "", name)
    return re.sub(r"\$\d+$", "", name)


def stage(name):
    local = key(name)
    if not local.startswith(PATH):
        return None
    local = local[len(PATH):]
    base = local.split("[")[0]
    if base in ("tag", "magnitude", "hard"):
        return int(re.match(r"\w+\[(\d+)\]", local).group(1))
    if base == "valid":
        return None
    if base not in STAGE_OF:
        fail(f"no stage for {name}")
    return STAGE_OF[base]


source, target, top = sys.argv[1:4]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
next_bit = 1 + max([bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
                   + [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)])

# Registers of each side by name
registers = {name: cell for name, cell in cells.items() if cell["type"] in REGISTERS}
design_regs = {key(name): name for name in registers if re.match(r"^\$(driver\$|memory\\)u_design\.", name)}
mutant_regs = {key(name): name for name in registers if re.match(r"^\$(driver\$|memory\\)u_mutant\.", name)}
if set(design_regs) != set(mutant_regs):
    fail(f"registers differ: {sorted(set(design_regs) ^ set(mutant_regs))[:5]}")

# Stage-k registers of the mutant and the design's partner bits
partner = {}
stage_of_bit = {}
for local, mutant_name in mutant_regs.items():
    k = stage(mutant_name)
    if k is None:
        continue
    mutant_q = registers[mutant_name]["connections"]["Q"]
    design_q = registers[design_regs[local]]["connections"]["Q"]
    for mutant_bit, design_bit in zip(mutant_q, design_q):
        partner[mutant_bit] = design_bit
        stage_of_bit[mutant_bit] = k
valid = registers[design_regs[PATH + "valid"]]["connections"]["Q"]

# Driver of every bit
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = name


def cone(bits):
    seen = []
    stack = [driver[bit] for bit in bits if isinstance(bit, int) and bit in driver]
    while stack:
        name = stack.pop()
        if name in seen or cells[name]["type"] in REGISTERS:
            continue
        seen.append(name)
        cell = cells[name]
        for port, port_bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                stack.extend(driver[bit] for bit in port_bits if isinstance(bit, int) and bit in driver)
    return seen


split = 0
for local, mutant_name in sorted(mutant_regs.items()):
    register = registers[mutant_name]
    inputs = [port for port in ("D", "EN") if port in register["connections"]]
    cone_cells = cone([bit for port in inputs for bit in register["connections"][port]])
    leaves = {bit for name in cone_cells for port, bits in cells[name]["connections"].items()
              if cells[name]["port_directions"].get(port) == "input" for bit in bits if bit in partner}
    for port in inputs:
        leaves.update(bit for bit in register["connections"][port] if bit in partner)
    if not leaves:
        continue
    stages = {stage_of_bit[bit] for bit in leaves}
    if len(stages) != 1:
        fail(f"{mutant_name} reads stages {sorted(stages)}")
    k = stages.pop()

    # Cone copy on the design's stage-k registers
    renamed = dict(partner)
    for name in cone_cells:
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        renamed[bit] = next_bit
                        next_bit += 1
    for name in cone_cells:
        cell = json.loads(json.dumps(cells[name]))
        cell["connections"] = {port: [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
                               for port, bits in cell["connections"].items()}
        cells[f"{name}.stage_copy.{local}"] = cell

    # Select the copy while the design's stage k holds a row
    for port in inputs:
        own = register["connections"][port]
        copy = [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in own]
        selected = list(range(next_bit, next_bit + len(own)))
        next_bit += len(own)
        cells[f"{mutant_name}.stage_select.{port}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": one(len(own))},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": own, "B": copy, "S": [valid[k - 1]], "Y": selected},
        }
        register["connections"][port] = selected
    split += 1

print(f"siso_stages: {split} registers of the mutant split on the design's valid bits")
json.dump(design, open(target, "w"))
