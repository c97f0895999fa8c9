#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ============================================================================
import argparse
import os
import re
import sys

PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_LEF = os.path.join(PDK_REF, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(PDK_REF, "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")

# Macro rows, west to east, with the edge that the pins must face
MACROS = {
    "u_cube_store/u_bank_0/u_sram": ("north", "south"),
    "u_cube_store/u_bank_1/u_sram": ("north", "south"),
    "u_cube_store/u_bank_2/u_sram": ("north", "south"),
    "u_cube_store/u_bank_3/u_sram": ("south", "north"),
    "u_cube_store/u_bank_4/u_sram": ("south", "north"),
    "u_cube_store/u_bank_5/u_sram": ("south", "north"),
    "u_input_buffer/u_llr_ram_0/u_sram": ("west", "north"),
    "u_input_buffer/u_llr_ram_1/u_sram": ("west", "south"),
    "u_cube_store/u_bank_6/u_sram": ("east", "north"),
    "u_cube_store/u_bank_7/u_sram": ("east", "south"),
}
WEST_TO_EAST = [["u_cube_store/u_bank_0/u_sram", "u_cube_store/u_bank_1/u_sram", "u_cube_store/u_bank_2/u_sram"],
                ["u_cube_store/u_bank_3/u_sram", "u_cube_store/u_bank_4/u_sram", "u_cube_store/u_bank_5/u_sram"]]
NORTH_OVER_SOUTH = [["u_input_buffer/u_llr_ram_0/u_sram", "u_input_buffer/u_llr_ram_1/u_sram"],
                    ["u_cube_store/u_bank_6/u_sram", "u_cube_store/u_bank_7/u_sram"]]

# Port patterns, their die edge and pin layer
PIN_SIDES = [
    (r"llr_in_", "west", "Metal3"),
    (r"hd_out_", "east", "Metal3"),
    (r"ring_", "north", "Metal4"),
    (r"(clk|rst_n|scan_en|scan_in|scan_out|test_mode)(\[|$)", "south", "Metal4"),
]

FLOP = re.compile(r"^sg13g2_df")
CHAIN_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SYNCHRONIZER = re.compile(r"_sync/(meta|stable)\$")
CORE_CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
NOT_ROTATED = {"N", "S", "FN", "FS"}
MAX_UTILIZATION = 48.5


def lef_sizes(path):
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def sram_pin_edge(path):
    """Edge of the unrotated SRAM that holds its signal pins."""
    lows, highs = 0, 0
    height = lef_sizes(path)["RM_IHPSG13_2P_512x32_c2_bm_bist"][1]
    with open(path) as handle:
        text = handle.read()
    for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin.group(2)):
            if float(rect.group(1)) < 1.0:
                lows += 1
            elif float(rect.group(2)) > height - 1.0:
                highs += 1
    return "south" if lows > highs else "north"


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": []}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["dbu"] for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name = found.group(1).replace("\\/", "/")
            design["components"][name] = (found.group(2), int(found.group(4)), int(found.group(5)), found.group(6))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][name.group(1)] = (name.group(2), None, None, None)
    design["nets"] = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in nets.split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            design["nets"][found.group(1)] = [(inst.replace("\\", ""), pin)
                                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in pins.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        layers = set(re.findall(r"LAYER (\S+)", entry))
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][found.group(1)] = (layers, place and (int(place.group(2)), int(place.group(3))), "SPECIAL" in entry)
    return design


def read_settings(path):
    """Settings in the order that Tcl sets them: a revision's own file
    sources the shared one first and then changes what it names."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^source\s+(flow/\S+\.tcl)\s*$", line)
            if found:
                settings.update(read_settings(found.group(1)))
                continue
            found = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("chain "):
                _, index, clock, scan_in, scan_out, _ = line.split()
                chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out, "flops": []})
            elif line and not line.startswith("#"):
                chains[-1]["flops"].append(line)
    return chains


def check_chains(design, chains):
    """Faults of the chain description against the placed netlist."""
    faults = []
    components = {name.replace("\\", ""): value for name, value in design["components"].items()}
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in ("Q", "X"):
                driver_of.setdefault(net, []).append((inst, pin))

    # The scan source of a pin, through buffers and delay cells
    def source(inst, pin):
        net = net_of.get((inst, pin))
        for _ in range(64):
            # A port shares its net with the cell that drives it, so cells go first.
            drivers = sorted((driver for driver in driver_of.get(net, []) if driver != (inst, pin)),
                             key=lambda driver: driver[0] == "PIN")
            if not drivers:
                return None
            driver_inst, driver_pin = drivers[0]
            if driver_inst == "PIN" or driver_pin == "Q":
                return drivers[0]
            if not CHAIN_BUFFER.match(components.get(driver_inst, ("",))[0]):
                return drivers[0]
            net = net_of.get((driver_inst, "A"))
        return None

    scan_flops = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master)}
    seen = {}
    core_lengths = []
    for chain in chains:
        flops = chain["flops"]
        label = f"chain {chain['index']}"
        if chain["clock"] == "clk":
            core_lengths.append(len(flops))
        for flop in flops:
            if flop in seen:
                faults.append(f"{flop} is in {seen[flop]} and {label}")
            seen[flop] = label
        if flops and SYNCHRONIZER.search(flops[-1]):
            faults.append(f"{label} ends on synchronizer flop {flops[-1]}")
        for position, flop in enumerate(flops):
            if "_sync/meta$" in flop:
                following = flops[position + 1] if position + 1 < len(flops) else ""
                if following.replace("/stable$", "/meta$") != flop:
                    faults.append(f"{label}: {flop} is not followed by its own second stage")
        expected = [("PIN", chain["in"])] + [(flop, "Q") for flop in flops[:-1]]
        for flop, wanted in zip(flops, expected):
            if source(flop, "SCD") != wanted:
                faults.append(f"{label}: {flop}/SCD is not fed from {wanted[0]}/{wanted[1]}")
                break
        if flops and source("PIN", chain["out"]) != (flops[-1], "Q"):
            faults.append(f"{label}: {chain['out']} is not fed from the last flop")
    if len([chain for chain in chains if chain["clock"] == "clk"]) != CORE_CHAINS or \
            len([chain for chain in chains if chain["clock"] == "ring_clk"]) != 1:
        faults.append("the chains are not eight on clk and one on ring_clk")
    # A synchronizer's two flops stay in one chain, which may cost one flop of balance.
    if core_lengths and max(core_lengths) - min(core_lengths) > 2:
        faults.append(f"core chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    missing = scan_flops - set(seen)
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    print(f"chains {len(chains)}, core chain lengths {min(core_lengths, default=0)} to {max(core_lengths, default=0)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--base-def", help="a floorplan whose macros and pins this design must keep")
    parser.add_argument("--max-utilization", type=float, default=MAX_UTILIZATION)
    parser.add_argument("--start-def", help="the design as placement starts, for the utilization")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    sizes = lef_sizes(CELL_LEF)
    sizes.update(lef_sizes(SRAM_LEF))
    dbu = design["dbu"]
    faults = []

    # Routing layers
    if settings.get("signal_layers") != "Metal1-Metal5":
        faults.append(f"signal layers are {settings.get('signal_layers')}, not Metal1-Metal5")
    for name, (layers, _, special) in design["pins"].items():
        if "TopMetal2" in layers:
            faults.append(f"pin {name} uses TopMetal2")
        if special and layers != {"TopMetal1"}:
            faults.append(f"supply pin {name} is on {sorted(layers)}, not TopMetal1 alone")

    # Core and utilization
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, max(row[1] for row in design["rows"]) / dbu]
    row_height = sizes["sg13g2_inv_1"][1]
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    start = read_def(arguments.start_def) if arguments.start_def else design
    for master, *_ in start["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    width, height = core[2] - core[0], core[3] - core[1]
    when = "at the start of placement" if arguments.start_def else "placed"
    print(f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f}, utilization {utilization:.1f}% {when}")
    if utilization > arguments.max_utilization:
        faults.append(f"utilization {utilization:.1f}% is above {arguments.max_utilization}%")
    if not 1.5 <= width / height <= 1.7:
        faults.append(f"aspect {width / height:.2f} is outside 1.5 to 1.7")

    # Macros: presence, rotation, place and pin edge
    unrotated_edge = sram_pin_edge(SRAM_LEF)
    flipped = {"north": "south", "south": "north"}
    macro_width, macro_height = sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]
    boxes = {}
    for name, (place, facing) in MACROS.items():
        if name not in design["components"]:
            faults.append(f"macro {name} is missing")
            continue
        _, x, y, orientation = design["components"][name]
        if orientation not in NOT_ROTATED:
            faults.append(f"macro {name} is rotated ({orientation})")
            continue
        edge = unrotated_edge if orientation in {"N", "FN"} else flipped[unrotated_edge]
        if edge != facing:
            faults.append(f"macro {name} faces its pins {edge}, not {facing}")
        box = (x / dbu, y / dbu, x / dbu + macro_width, y / dbu + macro_height)
        boxes[name] = box
        middle_y = (core[1] + core[3]) / 2
        west_channel = float(settings.get("edge_channel_west", 0.0)) + 1.0
        east_channel = float(settings.get("edge_channel_east", 0.0)) + 1.0
        where = {"north": box[3] > core[3] - row_height, "south": box[1] < core[1] + row_height,
                 "west": box[0] < core[0] + west_channel and abs((box[1] + box[3]) / 2 - middle_y) < macro_height,
                 "east": box[2] > core[2] - east_channel and abs((box[1] + box[3]) / 2 - middle_y) < macro_height}[place]
        if not where:
            faults.append(f"macro {name} is not in the {place} place")
    for row in WEST_TO_EAST:
        if all(name in boxes for name in row) and sorted(row, key=lambda name: boxes[name][0]) != row:
            faults.append(f"macros {row} are not in order west to east")
    for pair in NORTH_OVER_SOUTH:
        if all(name in boxes for name in pair) and boxes[pair[0]][1] < boxes[pair[1]][1]:
            faults.append(f"macro {pair[0]} is not over {pair[1]}")

    # Keep-outs: no cell inside a macro's halo
    halo = float(settings.get("macro_halo", 0.0))
    intruders = 0
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("RM_IHPSG13") or x is None:
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        left, bottom = x / dbu, y / dbu
        for box in boxes.values():
            if (left < box[2] + halo and left + cell_width > box[0] - halo
                    and bottom < box[3] + halo and bottom + cell_height > box[1] - halo):
                intruders += 1
                break
    if intruders:
        faults.append(f"{intruders} cells lie within {halo} um of a macro")

    # Pin sides and layers
    die = design["die"]
    for name, (layers, place, special) in design["pins"].items():
        if special:
            continue
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
        if rule is None:
            faults.append(f"pin {name} has no side")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        side = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        if not side[rule[1]]:
            faults.append(f"pin {name} is not on the {rule[1]} edge")
        if layers != {rule[2]}:
            faults.append(f"pin {name} is on {sorted(layers)}, not {rule[2]}")

    # Scan flops
    masters = [master for name, (master, *_) in design["components"].items() if not name.startswith("spare_")]
    plain = sum(1 for master in masters if FLOP.match(master))
    scan = sum(1 for master in masters if SCAN_FLOP.match(master))
    print(f"scan flops {scan}, plain flops {plain}")
    if plain or not scan:
        faults.append(f"{plain} plain flops and {scan} scan flops")

    if arguments.chains:
        faults += check_chains(design, read_chains(arguments.chains))

    # Macros, pins and outline against the base floorplan
    if arguments.base_def:
        base = read_def(arguments.base_def)
        if base["die"] != design["die"]:
            faults.append(f"die {design['die']} differs from the base's {base['die']}")
        for name in MACROS:
            mine, theirs = design["components"].get(name), base["components"].get(name)
            if mine is None or theirs is None or mine[1:] != theirs[1:]:
                faults.append(f"macro {name} stands at {mine and mine[1:]}, the base's at {theirs and theirs[1:]}")
        moved = [name for name, pin in base["pins"].items()
                 if not pin[2] and design["pins"].get(name, (None, None))[:2] != pin[:2]]
        missing = [name for name in design["pins"] if name not in base["pins"]]
        if moved or missing:
            faults.append(f"{len(moved)} pins differ from the base's and {len(missing)} are new, such as {(moved + missing)[0]}")
        print(f"base floorplan: {len(MACROS)} macros and {len(base['pins'])} pins compared")

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
