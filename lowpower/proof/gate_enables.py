#!/usr/bin/env python3
# ============================================================================
# gate_enables.py
# Clock-gate cells read as register enables
# ============================================================================

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"

# Register types on a gated clock and their types with an enable
WITH_ENABLE = {
    "$dff": "$dffe",
    "$dffe": "$dffe",
    "$adff": "$adffe",
    "$adffe": "$adffe",
    "$aldff": "$aldffe",
    "$aldffe": "$aldffe",
}


def fail(message):
    sys.exit(f"gate_enables: {message}")


def bits(value):
    return format(value, "032b")


def add_gate(cells, name, kind, inputs, output):
    parameters = {"A_SIGNED": bits(0), "A_WIDTH": bits(1), "Y_WIDTH": bits(1)}
    directions = {"A": "input", "Y": "output"}
    connections = {"A": inputs[0], "Y": output}
    if len(inputs) == 2:
        parameters.update({"B_SIGNED": bits(0), "B_WIDTH": bits(1)})
        directions["B"] = "input"
        connections["B"] = inputs[1]
    cells[name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                   "port_directions": directions, "connections": connections}


# ----------------------------------------------------------------------------
# Both sides in one design
# ----------------------------------------------------------------------------

if len(sys.argv) < 3:
    sys.exit("usage: gate_enables.py OUT.json IN.json...")

design = {"modules": {}}
for source in sys.argv[2:]:
    for name, module in json.load(open(source))["modules"].items():
        if name in design["modules"] and module["ports"] != design["modules"][name]["ports"]:
            fail(f"{name} has other ports in {source}")
        design["modules"][name] = module

# ----------------------------------------------------------------------------
# Gates to enables
# ----------------------------------------------------------------------------

# The cell latches GATE | SCE while CLK is low and passes CLK while the latch
# holds 1, so its registers load at exactly the CLK edges where GATE | SCE
# was 1 before the edge. An asynchronous reset or load of such a register
# still acts with the gate closed, and keeps its own pins.
for module_name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    if not gates:
        if cells:
            print(f"gate_enables: {module_name}: no clock gates")
        continue

    numbers = [bit for cell in cells.values() for net in cell["connections"].values() for bit in net]
    numbers += [bit for net in module["netnames"].values() for bit in net["bits"]]
    next_bit = 1 + max(bit for bit in numbers if isinstance(bit, int))

    moved = 0
    for gate_name, gate in gates.items():
        gated_clock = gate["connections"]["GCLK"]
        if len(gated_clock) != 1 or not isinstance(gated_clock[0], int):
            fail(f"{gate_name}: GCLK is not one net")

        enable = [next_bit]
        next_bit += 1
        add_gate(cells, gate_name + ".enable_or", "$or", [gate["connections"]["GATE"], gate["connections"]["SCE"]], enable)
        module["netnames"][gate_name + ".enable"] = {"hide_name": 0, "bits": enable, "attributes": {}}

        readers = 0
        for name, cell in list(cells.items()):
            if name == gate_name:
                continue
            pins = [pin for pin, net in cell["connections"].items()
                    if gated_clock[0] in net and cell["port_directions"].get(pin) == "input"]
            if not pins:
                continue
            if pins != ["CLK"] or cell["type"] not in WITH_ENABLE:
                fail(f"{name} ({cell['type']}) reads {gate_name}'s GCLK on {pins}")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{name} takes the falling edge of {gate_name}'s GCLK")

            register_enable = enable
            if "EN" in cell["connections"]:
                own = cell["connections"]["EN"]
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    inverted = [next_bit]
                    next_bit += 1
                    add_gate(cells, name + ".enable_not", "$not", [own], inverted)
                    own = inverted
                register_enable = [next_bit]
                next_bit += 1
                add_gate(cells, name + ".enable_and", "$and", [own, enable], register_enable)

            cell["type"] = WITH_ENABLE[cell["type"]]
            cell["connections"]["CLK"] = gate["connections"]["CLK"]
            cell["connections"]["EN"] = register_enable
            cell["port_directions"]["EN"] = "input"
            cell["parameters"]["EN_POLARITY"] = bits(1)
            readers += 1

        if readers == 0:
            fail(f"{gate_name} clocks no register")
        moved += readers
        del cells[gate_name]

    print(f"gate_enables: {module_name}: {len(gates)} clock gates, {moved} register cells on enables")

design["modules"].pop(GATE_CELL, None)
json.dump(design, open(sys.argv[1], "w"))

# ----------------------------------------------------------------------------
# Combinational nets
# ----------------------------------------------------------------------------

# Nets that are neither ports nor register outputs, listed beside OUT.json
# for a proof that matches registers and ports only
combinational = set()
for module in design["modules"].values():
    outputs = set()
    for cell in module.get("cells", {}).values():
        if cell["type"] in WITH_ENABLE:
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    for name, net in module.get("netnames", {}).items():
        driven = [bit for bit in net["bits"] if isinstance(bit, int)]
        if name not in module["ports"] and driven and not all(bit in outputs for bit in driven):
            combinational.add(name)

with open(sys.argv[1].removesuffix(".json") + ".combinational", "w") as listing:
    listing.writelines(name + "\n" for name in sorted(combinational))
