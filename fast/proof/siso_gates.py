#!/usr/bin/env python3
# ============================================================================
# siso_gates.py
# Clock-gate cells replaced by register enables
# ============================================================================
# Every register clocked by the GCLK of an sg13g2_slgcp_1 cell is moved to
# the cell's CLK with an enable of GATE | SCE, and the cell is removed. The
# cell is a latch open while CLK is low followed by CLK AND the latch, so
# GCLK rises only at a rising CLK edge whose latched GATE | SCE is 1, and
# the register takes D at exactly those edges.
#
# The nets that are neither ports nor register outputs are listed in
# OUT.json's name with .combinational in place of .json, for a proof that
# matches registers and ports only.

import json
import sys


def fail(message):
    sys.exit(f"siso_gates: {message}")


def one(value):
    return format(value, "032b")


# Both sides in one design
target = sys.argv[1]
design = {"modules": {}}
for source in sys.argv[2:]:
    for name, module in json.load(open(source))["modules"].items():
        if name in design["modules"] and module["ports"] != design["modules"][name]["ports"]:
            fail(f"{name} has other ports in {source}")
        design["modules"][name] = module


for module_name, module in design["modules"].items():
    cells = module.get("cells", {})
    if not cells:
        continue
    next_bit = 1 + max(
        [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        + [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)])

    # Clock-gate cells
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"}
    moved = 0
    for gate_name, gate in gates.items():
        gated_clock = gate["connections"]["GCLK"]
        clock = gate["connections"]["CLK"]
        if len(gated_clock) != 1 or not isinstance(gated_clock[0], int):
            fail(f"{gate_name}: GCLK is not one net")

        enable = [next_bit]
        next_bit += 1
        cells[gate_name + ".enable_or"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": one(0), "B_SIGNED": one(0), "A_WIDTH": one(1), "B_WIDTH": one(1), "Y_WIDTH": one(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["connections"]["GATE"], "B": gate["connections"]["SCE"], "Y": enable},
        }
        module["netnames"][gate_name + ".enable"] = {"hide_name": 0, "bits": enable, "attributes": {}}

        # Registers on the gated clock
        for name, cell in list(cells.items()):
            if name == gate_name:
                continue
            readers = [port for port, bits in cell["connections"].items()
                       if gated_clock[0] in bits and cell["port_directions"].get(port) == "input"]
            if not readers:
                continue
            if readers != ["CLK"] or cell["type"] not in ("$dff", "$dffe"):
                fail(f"{name} ({cell['type']}) reads {gate_name}'s GCLK on {readers}")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{name} takes the falling edge of {gate_name}'s GCLK")

            cell["connections"]["CLK"] = clock
            if cell["type"] == "$dff":
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = one(1)
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = enable
            else:
                combined = [next_bit]
                next_bit += 1
                own_enable = cell["connections"]["EN"]
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    inverted = [next_bit]
                    next_bit += 1
                    cells[name + ".enable_not"] = {
                        "hide_name": 1, "type": "$not", "attributes": {},
                        "parameters": {"A_SIGNED": one(0), "A_WIDTH": one(1), "Y_WIDTH": one(1)},
                        "port_directions": {"A": "input", "Y": "output"},
                        "connections": {"A": own_enable, "Y": inverted},
                    }
                    own_enable = inverted
                cells[name + ".enable_and"] = {
                    "hide_name": 1, "type": "$and", "attributes": {},
                    "parameters": {"A_SIGNED": one(0), "B_SIGNED": one(0), "A_WIDTH": one(1), "B_WIDTH": one(1), "Y_WIDTH": one(1)},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": own_enable, "B": enable, "Y": combined},
                }
                cell["parameters"]["EN_POLARITY"] = one(1)
                cell["connections"]["EN"] = combined
            moved += 1

        del cells[gate_name]

    if gates:
        print(f"siso_gates: {module_name}: {len(gates)} clock gates, {moved} registers moved to enables")

del design["modules"]["sg13g2_slgcp_1"]
json.dump(design, open(target, "w"))

# Combinational nets
combinational = set()
for module in design["modules"].values():
    outputs = set()
    for cell in module.get("cells", {}).values():
        if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"):
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    for name, net in module.get("netnames", {}).items():
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if name not in module["ports"] and bits and not all(bit in outputs for bit in bits):
            combinational.add(name)
open(target.removesuffix(".json") + ".combinational", "w").write("".join(name + "\n" for name in sorted(combinational)))
