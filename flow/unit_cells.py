#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Cell count and area per top-level unit
# ============================================================================
import os
import re
import sys

UNITS = ["u_input_buffer", "u_cube_store", "u_access_crossbar", "u_component_siso",
         "u_extrinsic_update", "u_sequencer", "u_register_ring"]
LIBRARY = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def main():
    areas = cell_areas(LIBRARY)
    counts = {unit: [0, 0, 0.0] for unit in UNITS + ["top level"]}
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = instance.match(line)
            if not found:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            unit = name.split("/")[0] if "/" in name else "top level"
            if unit not in counts:
                unit = "top level"
            counts[unit][0] += 1
            counts[unit][1] += "df" in master
            counts[unit][2] += areas.get(master, 0.0)

    total = [sum(row[i] for row in counts.values()) for i in range(3)]
    rule = "======================  ======  =========  =========="
    print(rule)
    print("Unit                    Cells   Registers  Area (um2)")
    print(rule)
    for unit, (cells, registers, area) in list(counts.items()) + [("total", total)]:
        print(f"{unit:<22}  {cells:>6}  {registers:>9}  {area:>10.0f}")
    print(rule)


if __name__ == "__main__":
    main()
