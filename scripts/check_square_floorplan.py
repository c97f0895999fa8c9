#!/usr/bin/env python3
# ============================================================================
# check_square_floorplan.py
# Square derivative's placed design held to its floorplan
# ============================================================================
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ASPECT_RANGE = (0.98, 1.02)
DIE_AREA_RANGE = (2915000.0, 2973000.0)
START_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 0.5
FACING_CHANNEL = 100.0
BESIDE_CHANNEL = 50.0
GRID_ROUNDING = 1.0

# Ports: name pattern, die edge and the edge's two layers
PORT_SIDES = [
    (r"llr_in_", "west", {"Metal3", "Metal5"}),
    (r"hd_out_", "east", {"Metal3", "Metal5"}),
    (r"ring_", "north", {"Metal2", "Metal4"}),
    (r"(clk|rst_n|scan_en|scan_in|scan_out|test_mode)(\[|$)", "south", {"Metal2", "Metal4"}),
]

# DEF orientations: mirror axis applied first, then quarter turns
# counterclockwise
ORIENTATIONS = {"N": (None, 0), "W": (None, 1), "S": (None, 2), "E": (None, 3),
                "FN": ("y", 0), "FW": ("x", 1), "FS": ("x", 0), "FE": ("y", 1)}
OUTWARD = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}

# Macro arrangements
LLR_0, LLR_1 = "u_input_buffer/u_llr_ram_0/u_sram", "u_input_buffer/u_llr_ram_1/u_sram"
BANK = ["u_cube_store/u_bank_%d/u_sram" % index for index in range(8)]
# Lines against a core edge: the edge, the corner they start from, the side
# the pins face, and the macros in order from that corner
EDGE_LINES = [
    ("west", "south", "east", [LLR_1, LLR_0]),
    ("north", "west", "south", [BANK[0], BANK[1]]),
    ("south", "east", "north", [BANK[5], BANK[4]]),
]
# Back-to-back pairs, lower (pins south) then upper (pins north), stacked
# from the south, with the edge they stand against or None for inside
ARRANGEMENTS = {
    "pinwheel": (EDGE_LINES + [("east", "north", "west", [BANK[2], BANK[6]])], [(BANK[7], BANK[3])], None),
    "columns": (EDGE_LINES, [(BANK[7], BANK[3]), (BANK[6], BANK[2])], "east"),
}


def site_size(path, name):
    with open(path) as handle:
        found = re.search(r"^SITE\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), handle.read(), re.S | re.M)
    return float(found.group(1)), float(found.group(2))


def facing_side(orientation, unrotated_edge):
    mirror, turns = ORIENTATIONS[orientation]
    x, y = OUTWARD[unrotated_edge]
    if mirror == "x":
        y = -y
    elif mirror == "y":
        x = -x
    for _ in range(turns):
        x, y = -y, x
    return next(side for side, vector in OUTWARD.items() if vector == (x, y))


def read_pin_map(path):
    """Signal pins of a pin map by side, in order along the side."""
    with open(path) as handle:
        pins = [(name, float(x), float(y)) for name, x, y in
                re.findall(r"^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}", handle.read(), re.M)]
    right = max(x for _, x, _ in pins)
    sides = {side: [] for side in OUTWARD}
    for name, x, y in pins:
        if x < 1.0:
            sides["west"].append((y, name))
        elif x > right - 1.0:
            sides["east"].append((y, name))
        elif y < 1.0:
            sides["south"].append((x, name))
        else:
            sides["north"].append((x, name))
    return {side: [name for _, name in sorted(pins, key=lambda pin: pin[0])] for side, pins in sides.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="the design as placement starts, for the utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--map", required=True, help="the released levels' pin map, whose order each side keeps")
    parser.add_argument("--arrangement", choices=sorted(ARRANGEMENTS))
    parser.add_argument("--chains")
    arguments = parser.parse_args()

    design = check_floorplan.read_def(arguments.def_file)
    settings = check_floorplan.read_settings(arguments.settings)
    arrangement = arguments.arrangement or settings.get("square_arrangement")
    if arrangement not in ARRANGEMENTS:
        sys.exit(f"unknown arrangement {arrangement}")
    sizes = check_floorplan.lef_sizes(check_floorplan.CELL_LEF)
    sizes.update(check_floorplan.lef_sizes(check_floorplan.SRAM_LEF))
    site_width, row_height = site_size(check_floorplan.CELL_LEF, settings.get("site_name", "CoreSite"))
    dbu = design["dbu"]
    faults = []

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    print(f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, area {die_width * die_height:.0f} um2")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"die aspect {aspect:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    if not DIE_AREA_RANGE[0] <= die_width * die_height <= DIE_AREA_RANGE[1]:
        faults.append(f"die area {die_width * die_height:.0f} um2 is outside {DIE_AREA_RANGE[0]:.0f} to {DIE_AREA_RANGE[1]:.0f}")

    # The rows give the core, which must be the die less the margin on the
    # site and row grid
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, max(row[1] for row in design["rows"]) / dbu + row_height]
    margin = float(settings["core_margin"])
    margin_x = math.ceil(margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(margin / row_height - 1e-9) * row_height
    derived = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
          f"margins {margin_x:.2f} and {margin_y:.2f} um")
    if any(abs(mine - theirs) > 0.005 for mine, theirs in zip(core, derived)):
        faults.append("core %s is not the die less the %s um margin on the grid, %s"
                      % (" ".join(f"{value:.2f}" for value in core), margin, " ".join(f"{value:.2f}" for value in derived)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # ------------------------------------------------------------------------
    # Start utilization
    # ------------------------------------------------------------------------
    start = check_floorplan.read_def(arguments.start_def)
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in start["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"start utilization {utilization:.1f}%, cells {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2 of core less macros")
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"start utilization {utilization:.1f}% is not {START_UTILIZATION:.0f}% "
                      f"within {UTILIZATION_TOLERANCE} points")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    lines, pairs, pairs_against = ARRANGEMENTS[arrangement]
    wanted = {name: facing for _, _, facing, names in lines for name in names}
    for lower, upper in pairs:
        wanted.update({lower: "south", upper: "north"})
    unrotated_edge = check_floorplan.sram_pin_edge(check_floorplan.SRAM_LEF)
    macro_width, macro_height = sizes[SRAM]
    halo = float(settings["macro_halo"])
    gap_limit = float(settings["macro_gap"]) + GRID_ROUNDING
    boxes = {}
    facing = {}
    for name in sorted(wanted):
        entry = design["components"].get(name)
        if entry is None or entry[0] != SRAM or entry[3] not in ORIENTATIONS:
            faults.append(f"macro {name} is missing or not placed")
            continue
        _, x, y, orientation = entry
        turned = ORIENTATIONS[orientation][1] % 2
        width, height = (macro_height, macro_width) if turned else (macro_width, macro_height)
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        facing[name] = facing_side(orientation, unrotated_edge)
        print(f"macro {name:36s} {orientation:2s} at ({x / dbu:8.2f}, {y / dbu:8.2f}), pins {facing[name]}")
        if facing[name] != wanted[name]:
            faults.append(f"macro {name} faces its pins {facing[name]}, not {wanted[name]}")
        if not (core[0] <= boxes[name][0] and core[1] <= boxes[name][1]
                and boxes[name][2] <= core[2] and boxes[name][3] <= core[3]):
            faults.append(f"macro {name} is not inside the core")
    others = sorted(name for name, entry in design["components"].items() if entry[0] == SRAM and name not in wanted)
    if others:
        faults.append(f"macros {others} are not in the arrangement")

    # Distance of a box's outer side from the core edge, and the grid step
    # across that edge
    def outer(box, side):
        return {"west": box[0], "south": box[1], "east": box[2], "north": box[3]}[side]

    def off_edge(box, side):
        return abs(outer(box, side) - outer(core, side))

    def step(side):
        return site_width if side in ("west", "east") else row_height

    for edge, corner, _, names in lines:
        placed = [name for name in names if name in boxes]
        for name in placed:
            if off_edge(boxes[name], edge) >= step(edge):
                faults.append(f"macro {name} is {off_edge(boxes[name], edge):.2f} um off the {edge} core edge")
        if placed and off_edge(boxes[placed[0]], corner) >= step(corner):
            faults.append(f"macro {placed[0]} is {off_edge(boxes[placed[0]], corner):.2f} um off the {corner} "
                          f"end of the {edge} edge")
        away = OPPOSITE[corner]
        sign = 1 if away in ("north", "east") else -1
        for before, after in zip(placed, placed[1:]):
            gap = sign * (outer(boxes[after], corner) - outer(boxes[before], away))
            if not 0.0 <= gap <= gap_limit:
                faults.append(f"macro {after} stands {gap:.2f} um beyond {before}, not 0 to {gap_limit}")
    below = None
    for lower, upper in pairs:
        if lower not in boxes or upper not in boxes:
            continue
        gap = boxes[upper][1] - boxes[lower][3]
        if not 0.0 <= gap <= gap_limit or abs(boxes[upper][0] - boxes[lower][0]) >= site_width:
            faults.append(f"macro {upper} does not stand back to back over {lower}")
        for name in (lower, upper):
            if pairs_against and off_edge(boxes[name], pairs_against) >= step(pairs_against):
                faults.append(f"macro {name} is {off_edge(boxes[name], pairs_against):.2f} um off the "
                              f"{pairs_against} core edge")
            if not pairs_against and any(off_edge(boxes[name], side) <= halo for side in OUTWARD):
                faults.append(f"macro {name} stands against a core edge, not inside")
        if below and boxes[lower][1] < boxes[below][3]:
            faults.append(f"pair of {lower} is not above the pair of {below}")
        below = upper
    print(f"arrangement {arrangement}: lines on the {', '.join(edge for edge, *_ in lines)} edges, "
          f"{len(pairs)} back-to-back pair{'s' if len(pairs) > 1 else ''} "
          + (f"against the {pairs_against} edge" if pairs_against else "inside"))

    # Overlaps and channels
    names = sorted(boxes)
    narrowest = {True: None, False: None}
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if first < second and min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                faults.append(f"macros {first} and {second} overlap")
            if first == second:
                continue
            side = facing[first]
            gap = {"north": b[1] - a[3], "south": a[1] - b[3], "east": b[0] - a[2], "west": a[0] - b[2]}[side]
            if side in ("north", "south"):
                overlap = min(a[2], b[2]) - max(a[0], b[0])
            else:
                overlap = min(a[3], b[3]) - max(a[1], b[1])
            if gap < 0.0 or overlap <= 0.0:
                continue
            across = facing[second] == OPPOSITE[side]
            need = FACING_CHANNEL if across else BESIDE_CHANNEL
            if narrowest[across] is None or gap < narrowest[across][0]:
                narrowest[across] = (gap, first, second)
            if gap < need - GRID_ROUNDING:
                kind = "pin edges facing" if across else "beside a pin edge"
                faults.append(f"channel {first} to {second} is {gap:.2f} um, {kind}, under {need:.0f}")
    for across, label in ((True, "pin edges facing"), (False, "beside a pin edge")):
        if narrowest[across]:
            gap, first, second = narrowest[across]
            print(f"narrowest channel, {label}: {gap:.2f} um, {first} to {second}")

    # Keep-outs
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("RM_IHPSG13") or x is None:
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        left, bottom = x / dbu, y / dbu
        for box in boxes.values():
            if (left < box[2] + halo and left + cell_width > box[0] - halo
                    and bottom < box[3] + halo and bottom + cell_height > box[1] - halo):
                intruders.append(name)
                break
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

    released = read_pin_map(arguments.map)
    on_side = {side: [] for side in OUTWARD}
    for name, (layers, place, special) in design["pins"].items():
        if special:
            continue
        rule = next((rule for rule in PORT_SIDES if re.match(rule[0], name)), None)
        if rule is None or place is None:
            faults.append(f"port {name} has no side or no place")
            continue
        _, side, allowed = rule
        x, y = place[0] / dbu, place[1] / dbu
        edge = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        if not edge[side]:
            faults.append(f"port {name} is not on the {side} edge")
            continue
        along = y if side in ("west", "east") else x
        on_side[side].append((along, name, sorted(layers)))
        if len(layers) != 1 or not layers <= allowed:
            faults.append(f"port {name} is on {' '.join(sorted(layers))}, not {' or '.join(sorted(allowed))}")
        low, high = (core[1], core[3]) if side in ("west", "east") else (core[0], core[2])
        if not low <= along <= high:
            faults.append(f"port {name} at {along:.2f} um is outside the core's span of the {side} edge")
        for macro, box in boxes.items():
            span = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
            if off_edge(box, side) <= halo and span[0] - halo < along < span[1] + halo:
                faults.append(f"port {name} at {along:.2f} um stands in front of {macro}")
    for side, ports in on_side.items():
        ports.sort()
        order = [name for _, name, _ in ports]
        if ports:
            used = sorted({layer for *_, layers in ports for layer in layers})
            print(f"ports {side:5s}: {len(ports):3d} on {' '.join(used)}, "
                  f"{ports[0][0]:.2f} to {ports[-1][0]:.2f} um along the edge")
        if sorted(order) != sorted(released[side]):
            faults.append(f"ports on the {side} edge are not the pin map's {len(released[side])}")
        elif order != released[side]:
            index = next(index for index, (mine, theirs) in enumerate(zip(order, released[side])) if mine != theirs)
            faults.append(f"ports on the {side} edge leave the pin map's order at {order[index]} (place {index + 1})")

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    masters = [master for name, (master, *_) in design["components"].items() if not name.startswith("spare_")]
    plain = sum(1 for master in masters if check_floorplan.FLOP.match(master))
    scan = sum(1 for master in masters if check_floorplan.SCAN_FLOP.match(master))
    print(f"scan flops {scan}, plain flops {plain}")
    if plain or not scan:
        faults.append(f"{plain} plain flops and {scan} scan flops")
    if arguments.chains:
        faults += check_floorplan.check_chains(design, check_floorplan.read_chains(arguments.chains))

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
