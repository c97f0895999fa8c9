#!/usr/bin/env python3
# ============================================================================
# handoff_check.py
# Checks the hand-off views against the netlist and die
# ============================================================================
import argparse
import re
import sys


def netlist_ports(path, top):
    text = open(path).read()
    body = re.search(r"module\s+%s\s*\(.*?\);(.*?)endmodule" % re.escape(top), text, re.S).group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
            die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if die:
                x0, y0, x1, y1 = map(int, die.groups())
                return (x1 - x0) / scale, (y1 - y0) / scale
    raise ValueError("no DIEAREA in " + def_path)


def lef_view(path):
    pins, size, obstructions = {}, None, set()
    pin = layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
            elif pin:
                pins[pin]["layers"].add(layer)
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    return pins, size, obstructions


def liberty_view(path):
    # Pins with their direction, clock flag and timing groups, bus bits
    # taking the bus's direction
    pins, buses = {}, {}
    stack = []
    for line in open(path):
        line = line.split("/*")[0]
        group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            kind, name = group.groups()
            if kind == "bus":
                buses[name] = {"direction": None}
            elif kind == "pin":
                pins[name] = {"direction": None, "clock": False, "arcs": []}
                if stack and stack[-1][0] == "bus":
                    pins[name]["direction"] = buses[stack[-1][1]]["direction"]
            elif kind == "timing" and stack and stack[-1][0] == "pin":
                pins[stack[-1][1]]["arcs"].append({})
            stack.append((kind, name))
        else:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and stack:
                key, value = attribute.groups()
                kind, name = stack[-1]
                if kind == "timing" and len(stack) > 1 and stack[-2][0] == "pin":
                    pins[stack[-2][1]]["arcs"][-1][key] = value
                elif kind == "bus" and key == "direction":
                    buses[name]["direction"] = value
                elif kind == "pin" and key == "direction":
                    pins[name]["direction"] = value
                elif kind == "pin" and key == "clock":
                    pins[name]["clock"] = value == "true"
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--no-hold", action="append", default=[])
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--blocked", required=True)
    arguments = parser.parse_args()

    faults = []
    ports = netlist_ports(arguments.netlist, arguments.top)

    # Abstract
    pins, size, obstructions = lef_view(arguments.lef)
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) | set(signal)):
        if signal.get(name) != ports.get(name):
            faults.append("lef: port %s is %s in the LEF and %s in the netlist" % (name, signal.get(name), ports.get(name)))
    if {pin["use"] for pin in supply.values()} != {"POWER", "GROUND"}:
        faults.append("lef: supply pins %s lack a power or a ground pin" % sorted(supply))
    for name, pin in supply.items():
        if pin["layers"] != {arguments.supply_layer}:
            faults.append("lef: supply pin %s is on %s" % (name, sorted(pin["layers"])))
    for layer in arguments.blocked.split(","):
        if layer not in obstructions:
            faults.append("lef: no obstruction on " + layer)
    die = die_size(arguments.def_path)
    if size is None or any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        faults.append("lef: size %s differs from the die %s" % (size, die))

    # Timing views
    for lib in arguments.lib:
        lib_pins = liberty_view(lib)
        lib_ports = {name: pin["direction"] for name, pin in lib_pins.items()}
        for name in sorted(set(ports) | set(lib_ports)):
            if lib_ports.get(name) != ports.get(name):
                faults.append("%s: port %s is %s in the view and %s in the netlist" % (lib, name, lib_ports.get(name), ports.get(name)))
        for name in arguments.clock:
            if not lib_pins.get(name, {}).get("clock"):
                faults.append("%s: clock port %s is not marked as a clock" % (lib, name))
        for name, direction in sorted(ports.items()):
            if name in arguments.clock or name in arguments.constant or name not in lib_pins:
                continue
            arcs = lib_pins[name]["arcs"]
            kinds = {arc.get("timing_type", "combinational") for arc in arcs
                     if arc.get("related_pin") in arguments.clock}
            if direction == "input":
                wanted = {"setup_rising"} if name in arguments.no_hold else {"setup_rising", "hold_rising"}
            else:
                wanted = {"rising_edge"}
            if not wanted <= kinds:
                faults.append("%s: port %s has arcs %s, not %s" % (lib, name, sorted(kinds), sorted(wanted)))

    for fault in faults:
        print(fault)
    print("handoff_check: %d ports, %d views, %d faults" % (len(ports), len(arguments.lib), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
