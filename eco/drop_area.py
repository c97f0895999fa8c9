#!/usr/bin/env python3
# ============================================================================
# drop_area.py
# Cell area of the base and final revisions
# ============================================================================
import argparse
import importlib.util
import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(")

spec = importlib.util.spec_from_file_location("unit_cells", ROOT / "flow" / "unit_cells.py")
unit_cells = importlib.util.module_from_spec(spec)
spec.loader.exec_module(unit_cells)


# ----------------------------------------------------------------------------
# Library figures
# ----------------------------------------------------------------------------

def lef_areas(path):
    areas = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                areas[name] = float(found.group(1)) * float(found.group(2))
    return areas


# The floorplan stage holds the flop-to-scan-twin list, so it is read from
# there and the two counts cannot drift apart.
def scan_twins():
    text = (ROOT / "flow" / "floorplan.tcl").read_text()
    found = re.search(r"set\s+scan_twin\s+\{([^}]*)\}", text)
    words = found.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def outline():
    figures = {}
    path = ROOT / "build" / "flow" / "reports" / "outline.rpt"
    if path.exists():
        for line in path.read_text().splitlines():
            key, value = line.split()
            figures[key] = float(value)
    return figures


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def measure(netlist, liberty, lef, twins):
    units = {unit: [0, 0.0] for unit in unit_cells.UNITS + ["top level"]}
    placement = 0.0
    with open(netlist) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if not found:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            unit = name.split("/")[0] if "/" in name else "top level"
            if unit not in units:
                unit = "top level"
            units[unit][0] += 1
            units[unit][1] += liberty.get(master, 0.0)
            placement += lef[twins.get(master, master)]
    return units, placement


def main():
    parser = argparse.ArgumentParser(description="Compare the cell area of two netlists.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--drop", required=True)
    arguments = parser.parse_args()

    liberty = unit_cells.cell_areas(unit_cells.LIBRARY)
    lef = lef_areas(CELL_LEF)
    twins = scan_twins()
    base, base_placement = measure(arguments.base, liberty, lef, twins)
    drop, drop_placement = measure(arguments.drop, liberty, lef, twins)

    rule = "======================  ======  ==========  ======  ==========  ======"
    print(rule)
    print("Unit                    Base    Base (um2)  Drop    Drop (um2)  Growth")
    print(rule)
    totals = [0, 0.0, 0, 0.0]
    for unit in base:
        cells, area = base[unit]
        drop_cells, drop_area = drop[unit]
        totals = [totals[0] + cells, totals[1] + area, totals[2] + drop_cells, totals[3] + drop_area]
        growth = 100.0 * (drop_area - area) / area if area else 0.0
        print(f"{unit:<22}  {cells:>6}  {area:>10.0f}  {drop_cells:>6}  {drop_area:>10.0f}  {growth:>5.1f}%")
    print(rule)
    growth = 100.0 * (totals[3] - totals[1]) / totals[1]
    print(f"{'total':<22}  {totals[0]:>6}  {totals[1]:>10.0f}  {totals[2]:>6}  {totals[3]:>10.0f}  {growth:>5.1f}%")
    print(rule)

    growth = 100.0 * (drop_placement - base_placement) / base_placement
    print(f"start_of_placement_base_um2  {base_placement:.0f}")
    print(f"start_of_placement_drop_um2  {drop_placement:.0f}")
    print(f"start_of_placement_growth    {growth:.1f}%")

    figures = outline()
    if figures:
        free = figures["core_width_um"] * figures["core_height_um"] - figures["macro_area_um2"]
        print(f"utilization_base_pct         {100.0 * base_placement / free:.1f}")
        print(f"utilization_drop_pct         {100.0 * drop_placement / free:.1f}")


if __name__ == "__main__":
    main()
