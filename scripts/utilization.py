#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Standard-cell utilization at the start of placement
# ============================================================================
import argparse
import os
import re
import sys

from simulation import finish

PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LEF_FILES = [os.path.join(PDK_REF, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
             os.path.join(PDK_REF, "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
             os.path.join(PDK_REF, "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]

# Base revision range, and the final revision's tolerance around its limit
BASE_RANGE = (43.0, 46.0)
FINAL_TOLERANCE = 0.5

# Cells that the flow adds after placement starts, or that hold no logic
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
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


def def_areas(path, sizes):
    """Cell, macro and core area of a DEF, in um2."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Rows are cut under the macros, so the core is their bounding box
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise ValueError(f"{path} has no rows")
    row_height = sizes["sg13g2_inv_1"][1]
    left = min(row[0] for row in rows) / dbu
    bottom = min(row[1] for row in rows) / dbu
    right = max(row[0] + row[2] * row[3] for row in rows) / dbu
    top = max(row[1] for row in rows) / dbu + row_height

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unknown = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
        if master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        raise ValueError(f"no size for {' '.join(sorted(unknown))}")
    return {"cells": cells, "cell_area": cell_area, "macro_area": macro_area,
            "core_width": right - left, "core_height": top - bottom}


def read_outline(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\w+)\s+([\d.]+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/2_scan.def",
                        help="design at the start of placement")
    parser.add_argument("--outline", default="build/flow/reports/outline.rpt")
    parser.add_argument("--placed", default="build/flow/3_place.def")
    parser.add_argument("--limit", type=float, help="hold the figure to this percentage, +-0.5")
    parser.add_argument("--result", default="build/own/utilization.txt")
    arguments = parser.parse_args()

    details = []
    try:
        sizes = lef_sizes(LEF_FILES)
        start = def_areas(arguments.def_file, sizes)
        outline = read_outline(arguments.outline)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return finish("utilization", False, "no figure", [f"cannot read the design: {error}"], arguments.result)

    core_area = start["core_width"] * start["core_height"]
    free_area = core_area - start["macro_area"]
    utilization = 100.0 * start["cell_area"] / free_area
    details += [
        f"design          {arguments.def_file}",
        f"cells           {start['cells']}",
        f"cell area       {start['cell_area']:12.0f} um2",
        f"macro area      {start['macro_area']:12.0f} um2",
        f"core            {start['core_width']:.2f} x {start['core_height']:.2f} um, {core_area:.0f} um2",
        f"utilization     {utilization:.2f}%",
    ]

    # The floorplan's own figure must agree, or one of the two counts wrongly
    faults = []
    outline_utilization = outline.get("utilization_pct")
    if outline_utilization is None:
        faults.append(f"{arguments.outline} gives no utilization")
    else:
        details.append(f"floorplan       {outline_utilization:.1f}% ({arguments.outline})")
        if abs(outline_utilization - utilization) > 0.1:
            faults.append(f"floorplan reports {outline_utilization:.1f}%, the design gives {utilization:.2f}%")

    # The placed figure is only shown, because repair adds cells after the start
    if os.path.isfile(arguments.placed):
        try:
            placed = def_areas(arguments.placed, sizes)
            placed_utilization = 100.0 * placed["cell_area"] / free_area
            details.append(f"after placement {placed_utilization:.2f}% with {placed['cells'] - start['cells']} "
                           f"cells added ({arguments.placed})")
        except (OSError, ValueError, KeyError, AttributeError) as error:
            details.append(f"after placement: not read ({error})")

    if arguments.limit is None:
        low, high = BASE_RANGE
    else:
        low, high = arguments.limit - FINAL_TOLERANCE, arguments.limit + FINAL_TOLERANCE
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.2f}% is outside {low:g}% to {high:g}%")
    details += [f"fault: {fault}" for fault in faults]
    figure = f"{utilization:.2f}% (range {low:g}% to {high:g}%)"
    return finish("utilization", not faults, figure, details, arguments.result)


if __name__ == "__main__":
    sys.exit(main())
