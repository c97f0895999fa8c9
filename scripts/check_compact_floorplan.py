#!/usr/bin/env python3
# ============================================================================
# check_compact_floorplan.py
# Compact derivative's placed design held to its floorplan
# ============================================================================
import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan
import check_square_floorplan

SRAM_LEF_DIR = os.path.join(check_floorplan.PDK_REF, "sg13g2_sram/lef")
ASPECT_RANGE = (1.5, 1.7)
# Values that the floorplan computes on the site and row grid agree within
# this many um once written to DEF
GRID = 0.005

# DEF orientation names and OpenROAD's
ORIENT_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
DEF_ORIENT = {name: orientation for orientation, name in ORIENT_NAMES.items()}

# Macros
LLR_0, LLR_1 = "u_input_buffer/u_llr_ram_0/u_sram", "u_input_buffer/u_llr_ram_1/u_sram"
BANK = ["u_cube_store/u_bank_%d/u_sram" % index for index in range(8)]
# Frame RAM orientations of each arrangement, upper RAM then lower
ARRANGEMENTS = {"backtoback": ("MX", "R0"), "facing": ("R0", "MX")}


def tcl_round(value):
    """Tcl's round(), which takes ties away from zero."""
    whole = math.floor(value)
    return whole + 1 if value - whole >= 0.5 else whole


def pin_edge(path, master):
    """Side of the unrotated macro that holds most of its signal pins."""
    width, height = check_floorplan.lef_sizes(path)[master]
    with open(path) as handle:
        text = handle.read()
    counts = {side: 0 for side in check_square_floorplan.OUTWARD}
    for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            distance = {"west": x1, "south": y1, "east": width - x2, "north": height - y2}
            counts[min(distance, key=distance.get)] += 1
    return max(counts, key=counts.get)


def read_map(path):
    """Layer and centre of each signal pin of a pin map."""
    with open(path) as handle:
        return {name: (layer, float(x), float(y)) for name, layer, x, y in
                re.findall(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}", handle.read(), re.M)}


def port_boxes(path, dbu):
    """Shape of each signal port in um, placed, and the ports placed in
    another orientation than N, whose shapes this check does not turn."""
    with open(path) as handle:
        text = handle.read()
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    boxes = {}
    turned = []
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name or "SPECIAL" in entry or not shape or not place:
            continue
        if place.group(3) != "N":
            turned.append(name.group(1))
            continue
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in shape.groups())
        boxes[name.group(1)] = ((x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu)
    return boxes, turned


def read_report(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = fields[1]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="the design as placement starts, for the utilization")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--map", required=True, help="the other levels' pin map, whose sides and order the ports keep")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--arrangement", choices=sorted(ARRANGEMENTS))
    parser.add_argument("--outline", help="the floorplan's outline report")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.start_def, arguments.chains, arguments.settings,
                 arguments.map, arguments.limits, arguments.outline):
        if path and not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            print("compact floorplan check failed")
            return 1

    # A trial of the floorplan changes settings through the environment, as
    # the settings file does
    settings = check_floorplan.read_settings(arguments.settings)
    trial = os.environ.get("COMPACT_TRIAL_SETTINGS", "").split()
    settings.update(zip(trial[0::2], trial[1::2]))
    arrangement = arguments.arrangement or os.environ.get("COMPACT_ARRANGEMENT") or settings.get("compact_arrangement")
    if arrangement not in ARRANGEMENTS:
        print(f"FAIL arrangement {arrangement} is not one of {', '.join(sorted(ARRANGEMENTS))}")
        print("compact floorplan check failed")
        return 1
    released = check_floorplan.read_settings("flow/settings.tcl")
    released_width = float(released["core_frozen"].strip("{}").split()[0])

    design = check_floorplan.read_def(arguments.def_file)
    start = check_floorplan.read_def(arguments.start_def)
    dbu = design["dbu"]
    bank_master, frame_master = settings["sram_master"], settings["frame_master"]
    sizes = check_floorplan.lef_sizes(check_floorplan.CELL_LEF)
    edges = {}
    for master in (bank_master, frame_master):
        path = os.path.join(SRAM_LEF_DIR, master + ".lef")
        sizes.update(check_floorplan.lef_sizes(path))
        edges[master] = pin_edge(path, master)
    site_width, row_height = check_square_floorplan.site_size(check_floorplan.CELL_LEF, settings["site_name"])
    faults = []
    print(f"arrangement {arrangement}, settings {arguments.settings}"
          + (f" with {' '.join(trial)}" if trial else ""))

    # ------------------------------------------------------------------------
    # Outline from the start utilization
    # ------------------------------------------------------------------------
    # Every flip-flop counts as its scan twin, so the netlist before the swap
    # gives the same area as the scan design.
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master, *_ in start["components"].values():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if check_floorplan.FLOP.match(master) and "sg13g2_s" + master[len("sg13g2_"):] in sizes:
            master = "sg13g2_s" + master[len("sg13g2_"):]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        else:
            cell_area += width * height
    if unknown:
        faults.append(f"the start design holds masters of unknown size: {' '.join(sorted(unknown))}")

    core_width = float(settings["core_fixed_width"])
    utilization_target = float(settings["base_utilization"])
    rule_height = (macro_area + cell_area / utilization_target) / core_width
    rows = math.ceil(rule_height / row_height - 1e-9)
    margin = float(settings["core_margin"])
    core_left = math.ceil(margin / site_width) * site_width
    core_bottom = math.ceil(margin / row_height) * row_height
    derived = [core_left, core_bottom, core_left + core_width, core_bottom + rows * row_height]
    print(f"cells {cell_area:.0f} um2 with scan twins, macros {macro_area:.0f} um2, "
          f"rule height {rule_height:.2f} um, {rows} rows of {row_height} um")

    if abs(core_width - released_width) > GRID:
        faults.append(f"core_fixed_width {core_width:.2f} um is not release 1.4's {released_width:.2f}")
    if arguments.outline:
        report = read_report(arguments.outline)
        if report.get("arrangement") != arrangement:
            faults.append(f"the floorplan was built for the {report.get('arrangement')} arrangement, not {arrangement}")
        counted = report.get("cell_area_um2")
        if counted is None or abs(float(counted) - cell_area) > 1.0:
            faults.append(f"the floorplan counted {counted} um2 of cells, the start design holds {cell_area:.0f}")

    # ------------------------------------------------------------------------
    # Core, die, aspect and start utilization
    # ------------------------------------------------------------------------
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, max(row[1] for row in design["rows"]) / dbu + row_height]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    core_area = width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    row_lower = 100.0 * cell_area / (width * (height - row_height) - macro_area)
    print(f"core {width:.2f} x {height:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), aspect {aspect:.3f}, "
          f"start utilization {utilization:.2f}% ({row_lower:.2f}% a row lower)")
    if abs(width - core_width) > GRID:
        faults.append(f"core width {width:.2f} um is not the fixed {core_width:.2f}")
    if abs(height - (derived[3] - derived[1])) > GRID:
        faults.append(f"core height {height:.2f} um is not the rule's {derived[3] - derived[1]:.2f} "
                      f"({rule_height:.2f} um up to {rows} rows)")
    if abs(core[0] - derived[0]) > GRID or abs(core[1] - derived[1]) > GRID:
        faults.append(f"core starts at ({core[0]:.2f}, {core[1]:.2f}), not the {margin} um margin on the grid "
                      f"({derived[0]:.2f}, {derived[1]:.2f})")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"core aspect {aspect:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    target = 100.0 * utilization_target
    if utilization > target + 1e-6:
        faults.append(f"start utilization {utilization:.2f}% is above {target:.0f}%")
    elif row_lower <= target:
        faults.append(f"start utilization {utilization:.2f}% is a row or more under {target:.0f}%, "
                      f"a row lower gives {row_lower:.2f}%")

    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    goal = next((goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"), None)
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, area {die_area:.0f} um2"
          + (f", locked range {goal['min']} to {goal['max']}" if goal else ""))
    if goal is None or "min" not in goal or "max" not in goal:
        faults.append(f"{arguments.limits} holds no die_area_um2 range")
    elif not goal["min"] <= die_area <= goal["max"]:
        faults.append(f"die area {die_area:.0f} um2 is outside {goal['min']} to {goal['max']}")
    if die[0] != 0.0 or die[1] != 0.0 or abs(die[2] - core[2] - core[0]) > GRID or abs(die[3] - core[3] - core[1]) > GRID:
        faults.append("die %s is not the core with its margins" % " ".join(f"{value:.2f}" for value in die))

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    # Release 1.4's places, derived from the outline as its floorplan does
    bank_width, bank_height = sizes[bank_master]
    halo = float(settings["macro_halo"])

    def snap_x(value):
        return tcl_round(value / site_width) * site_width

    def snap_y(value):
        return tcl_round(value / row_height) * row_height

    west_x = derived[0]
    east_x = math.floor((derived[2] - bank_width) / site_width) * site_width
    inner_x = snap_x(west_x + bank_width + 2 * halo)
    north_y = math.floor((derived[3] - bank_height) / row_height) * row_height
    south_y = derived[1]
    middle_y = snap_y((derived[1] + derived[3]) / 2.0)
    mid_west_x = snap_x(west_x + float(settings["edge_channel_west"]))
    mid_east_x = snap_x(east_x - float(settings["edge_channel_east"]))
    wanted = {
        BANK[0]: (west_x, north_y, "R0"), BANK[1]: (inner_x, north_y, "R0"), BANK[2]: (east_x, north_y, "R0"),
        BANK[3]: (west_x, south_y, "MX"), BANK[4]: (inner_x, south_y, "MX"), BANK[5]: (east_x, south_y, "MX"),
        BANK[6]: (mid_east_x, middle_y + halo, "MX"), BANK[7]: (mid_east_x, middle_y - halo - bank_height, "R0"),
    }
    wanted[LLR_0] = (mid_west_x, None, ARRANGEMENTS[arrangement][0])
    wanted[LLR_1] = (mid_west_x, None, ARRANGEMENTS[arrangement][1])

    boxes = {}
    macros = {name: entry for name, entry in design["components"].items() if entry[0].startswith("RM_IHPSG13")}
    for name in sorted(set(macros) - set(wanted)):
        faults.append(f"macro {name} is not one of the floorplan's ten")
    for name, (x, y, orientation) in sorted(wanted.items()):
        master = frame_master if name in (LLR_0, LLR_1) else bank_master
        entry = macros.get(name)
        if entry is None or entry[1] is None or entry[3] not in ORIENT_NAMES:
            faults.append(f"macro {name} is missing or not placed")
            continue
        placed_x, placed_y = entry[1] / dbu, entry[2] / dbu
        placed = ORIENT_NAMES[entry[3]]
        facing = check_square_floorplan.facing_side(entry[3], edges.get(entry[0], edges[master]))
        wanted_facing = check_square_floorplan.facing_side(DEF_ORIENT[orientation], edges[master])
        print(f"macro {name:34s} {placed:5s} at ({placed_x:8.2f}, {placed_y:8.2f}), pins {facing}")
        if entry[0] != master:
            faults.append(f"macro {name} is a {entry[0]}, not a {master}")
        if entry[0] in sizes:
            size = sizes[entry[0]]
            if check_square_floorplan.ORIENTATIONS[entry[3]][1] % 2:
                size = size[::-1]
            boxes[name] = (placed_x, placed_y, placed_x + size[0], placed_y + size[1])
        if check_square_floorplan.ORIENTATIONS[entry[3]][1] % 2:
            faults.append(f"macro {name} is turned ({placed}), not R0 or MX")
        elif facing != wanted_facing:
            faults.append(f"macro {name} faces its pins {facing}, not {wanted_facing}")
        elif placed != orientation:
            faults.append(f"macro {name} stands in {placed}, not {orientation}")
        if abs(placed_x - x) > GRID or (y is not None and abs(placed_y - y) > GRID):
            where = f"({x:.2f}, {y:.2f})" if y is not None else f"x {x:.2f}"
            kind = "the frame RAMs' place at the west of the middle band" if y is None else "release 1.4's place"
            faults.append(f"macro {name} stands at ({placed_x:.2f}, {placed_y:.2f}), not {kind} {where}")
        if name in boxes and not (derived[0] - GRID <= boxes[name][0] and derived[1] - GRID <= boxes[name][1]
                                  and boxes[name][2] <= derived[2] + GRID and boxes[name][3] <= derived[3] + GRID):
            faults.append(f"macro {name} is not inside the core")

    # Frame RAMs in the middle band, back to back or across the channel
    frame_channel = None
    if LLR_0 in boxes and LLR_1 in boxes:
        upper_box, lower_box = boxes[LLR_0], boxes[LLR_1]
        gap = upper_box[1] - lower_box[3]
        centre = (upper_box[1] + lower_box[3]) / 2.0
        print(f"frame RAMs {gap:.2f} um apart, centred at y {centre:.2f} um against the middle band's {middle_y:.2f}")
        if arrangement == "backtoback" and not 0.0 <= gap <= 2 * halo + row_height + GRID:
            faults.append(f"frame RAMs stand {gap:.2f} um apart, not back to back (0 to {2 * halo + row_height:.2f} um)")
        if arrangement == "facing":
            frame_channel = (lower_box[3], upper_box[1])
            if gap < float(settings["facing_channel"]) - GRID:
                faults.append(f"channel between the frame RAMs is {gap:.2f} um, under {float(settings['facing_channel']):.0f}")
        if abs(centre - middle_y) > row_height + GRID:
            faults.append(f"frame RAMs are centred at y {centre:.2f} um, off the middle band's {middle_y:.2f}")
        if lower_box[1] < south_y + bank_height + halo or upper_box[3] > north_y - halo:
            faults.append("frame RAMs reach into the north or south row of banks")

    # Keep-outs
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("RM_IHPSG13") or x is None:
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        left, bottom = x / dbu, y / dbu
        if any(left < box[2] + halo and left + cell_width > box[0] - halo
               and bottom < box[3] + halo and bottom + cell_height > box[1] - halo for box in boxes.values()):
            intruders.append(name)
    print(f"keep-outs: {len(intruders)} cells within {halo} um of a macro")
    if intruders:
        faults.append(f"{len(intruders)} cells lie within {halo} um of a macro, such as {intruders[0]}")

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------
    if settings.get("signal_layers") != "Metal1-Metal5":
        faults.append(f"signal layers are {settings.get('signal_layers')}, not Metal1-Metal5")
    for name, (layers, _, special) in design["pins"].items():
        if "TopMetal2" in layers:
            faults.append(f"pin {name} uses TopMetal2")
        if special and layers != {"TopMetal1"}:
            faults.append(f"supply pin {name} is on {sorted(layers)}, not TopMetal1 alone")

    pin_map = read_map(arguments.map)
    map_order = check_square_floorplan.read_pin_map(arguments.map)
    map_side = {name: side for side, names in map_order.items() for name in names}
    ports, turned = port_boxes(arguments.def_file, dbu)
    for name in turned:
        faults.append(f"port {name} is placed turned, not in N")
    on_side = {side: [] for side in map_order}
    off_edge = {side: [] for side in map_order}
    off_map = {side: [] for side in map_order}
    west_offsets = []
    for name in sorted(set(pin_map) - set(ports) - set(turned)):
        faults.append(f"port {name} of the pin map is missing")
    for name, box in sorted(ports.items()):
        if name not in pin_map:
            faults.append(f"port {name} is not in the pin map")
            continue
        layer, map_x, map_y = pin_map[name]
        layers = design["pins"][name][0]
        if layers != {layer}:
            faults.append(f"port {name} is on {' '.join(sorted(layers))}, the pin map's {layer}")
        distance = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(distance, key=lambda side: abs(distance[side]))
        if abs(distance[side]) > 1.0:
            faults.append(f"port {name} is on no edge")
            continue
        if side != map_side[name]:
            faults.append(f"port {name} is on the {side} edge, the pin map's {map_side[name]}")
            continue
        if abs(distance[side]) > GRID:
            off_edge[side].append((name, -distance[side]))
        centre_x, centre_y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        along = centre_y if side in ("west", "east") else centre_x
        on_side[side].append((along, name))
        if side == "west":
            west_offsets.append((centre_y - map_y, name))
        elif abs(along - (map_y if side == "east" else map_x)) > GRID:
            off_map[side].append((name, along, map_y if side == "east" else map_x))
    for side, faulty in off_edge.items():
        if faulty:
            name, outside = faulty[0]
            faults.append(f"{len(faulty)} {side} ports are not flush with the die edge, such as {name} "
                          f"{abs(outside):.2f} um {'outside' if outside > 0 else 'inside'} it")
    for side, faulty in off_map.items():
        if faulty:
            name, along, theirs = faulty[0]
            axis = "y" if side == "east" else "x"
            faults.append(f"{len(faulty)} {side} ports are not at the pin map's {axis}, such as {name} "
                          f"at {along:.2f} um against {theirs:.2f}")
    for side, placed in on_side.items():
        placed.sort()
        order = [name for _, name in placed]
        if placed:
            print(f"ports {side:5s}: {len(placed):3d}, {placed[0][0]:8.2f} to {placed[-1][0]:8.2f} um along the edge")
        if sorted(order) != sorted(map_order[side]):
            continue
        if order != map_order[side]:
            index = next(index for index, (mine, theirs) in enumerate(zip(order, map_order[side])) if mine != theirs)
            faults.append(f"ports on the {side} edge leave the pin map's order at {order[index]} (place {index + 1})")

    # West ports: one block with the map's spacing, in front of the input
    # channel when the frame RAMs face each other and above them otherwise
    if west_offsets:
        shifts = sorted(offset for offset, _ in west_offsets)
        low, high = on_side["west"][0][0], on_side["west"][-1][0]
        if shifts[-1] - shifts[0] > GRID:
            faults.append(f"west ports do not keep the pin map's spacing, shifted {shifts[0]:.2f} to {shifts[-1]:.2f} um")
        if frame_channel and not (frame_channel[0] <= low and high <= frame_channel[1]):
            faults.append(f"west ports at {low:.2f} to {high:.2f} um are not in front of the channel between the "
                          f"frame RAMs ({frame_channel[0]:.2f} to {frame_channel[1]:.2f} um)")
        if arrangement == "backtoback" and LLR_0 in boxes and not (boxes[LLR_0][3] + halo <= low and high <= north_y):
            faults.append(f"west ports at {low:.2f} to {high:.2f} um are not in the channel above the frame RAMs "
                          f"({boxes[LLR_0][3] + halo:.2f} to {north_y:.2f} um)")
        print(f"west ports shifted {shifts[0]:.2f} um from the pin map")

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    masters = [master for name, (master, *_) in design["components"].items() if not name.startswith("spare_")]
    plain = sum(1 for master in masters if check_floorplan.FLOP.match(master))
    scan = sum(1 for master in masters if check_floorplan.SCAN_FLOP.match(master))
    print(f"scan flops {scan}, plain flops {plain}")
    if plain or not scan:
        faults.append(f"{plain} plain flops and {scan} scan flops")
    chains = check_floorplan.read_chains(arguments.chains)
    with open(arguments.chains) as handle:
        stated = [line.split() for line in handle if line.startswith("chain ")]
    for fields, chain in zip(stated, chains):
        if len(fields) == 6 and fields[5] != str(len(chain["flops"])):
            faults.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header {fields[5]}")
    faults += check_floorplan.check_chains(design, chains)

    for fault in faults:
        print(f"FAIL {fault}")
    print("compact floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
