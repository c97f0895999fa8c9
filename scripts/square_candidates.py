#!/usr/bin/env python3
# ============================================================================
# square_candidates.py
# Figures of the square derivative's candidate floorplans, side by side
# ============================================================================
# For each candidate's flow folder: the placed worst slack at the slow
# corner, the global-route overflow, the SISO region's density, the data
# bits' gather length, the input-to-LLR write length, the clock entry's
# distance to the clock sinks and the power read at placement and before
# routing. A figure whose report is missing fails the table.
import argparse
import os
import re
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
LLR = ("u_input_buffer/u_llr_ram_0/u_sram", "u_input_buffer/u_llr_ram_1/u_sram")
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK", "GATE")


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(str(error))


def figure(text, pattern, path):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no match for {pattern!r} in {path}")
    return float(found.group(1))


def overflow(path):
    text = read(path)
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        raise Missing(f"no final congestion report in {path}")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)\s*$", reports[-1], re.M)
    if not total:
        raise Missing(f"no total line in the final congestion report of {path}")
    return int(total.group(1))


def power_mw(path):
    """Standard cells and clock tree, without the macros: before sign-off's
    own workload run of this netlist, the macros' enables take activity only
    where their drivers keep their names, which varies from run to run."""
    text = read(path)
    total = 0.0
    for group in ("Sequential", "Combinational", "Clock"):
        found = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not found:
            raise Missing(f"no {group} line in {path}")
        total += 1000.0 * float(found.group(1))
    return total


def read_def(path):
    """Component places, pin places and each net's connections."""
    text = read(path)
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            components[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / dbu,
                                                            int(found.group(4)) / dbu)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = [(inst.replace("\\", ""), pin)
                                   for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return components, pins, nets


def hpwl(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def place_of(components, pins, inst, pin):
    if inst == "PIN":
        return pins.get(pin)
    found = components.get(inst)
    return found and found[1:]


def write_lengths(components, pins, nets):
    """Half-perimeter of every net on an LLR macro's write port, which is the
    port whose data inputs are driven."""
    lengths = []
    for name, connections in nets.items():
        ports = {pin[0] for inst, pin in connections if inst in LLR and re.match(r"^[AB]_(DIN|ADDR|MEN|WEN|BM)", pin)}
        if not ports:
            continue
        if not any(re.match(r"^[AB]_DIN", pin) for inst, pin in connections if inst in LLR) and \
                not any(re.match(r"^[AB]_(ADDR|MEN|WEN)", pin) for inst, pin in connections if inst in LLR):
            continue
        points = [place for place in (place_of(components, pins, inst, pin) for inst, pin in connections) if place]
        if len(points) > 1:
            lengths.append((name, ports, hpwl(points)))
    # The write port is the one with driven data inputs on more nets
    by_port = {}
    for name, ports, length in lengths:
        for port in ports:
            by_port.setdefault(port, []).append(length)
    return by_port


def clock_entry(components, pins, nets):
    """Distance from the clk port to the centre of its sinks, through the
    port buffer's net."""
    sinks = []
    frontier = {"clk"}
    seen = set()
    by_driver = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            by_driver.setdefault((inst, pin), []).append(name)
    clock_nets = [name for name, connections in nets.items() if ("PIN", "clk") in connections]
    for _ in range(4):
        next_nets = []
        for name in clock_nets:
            if name in seen:
                continue
            seen.add(name)
            for inst, pin in nets[name]:
                if inst == "PIN":
                    continue
                master = components.get(inst, ("",))[0]
                if pin in CLOCK_PINS and not master.startswith("sg13g2_lgcp") and not master.startswith("sg13g2_slgcp"):
                    sinks.append(components[inst][1:])
                elif pin in ("A", "CLK", "GATE") and (master.startswith("sg13g2_buf") or "gcp" in master):
                    for out in ("X", "GCLK", "Q"):
                        next_nets += by_driver.get((inst, out), [])
        clock_nets = next_nets
    if not sinks or "clk" not in pins:
        raise Missing("no clk sinks or no clk port in the placed DEF")
    centre = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
    port = pins["clk"]
    return abs(port[0] - centre[0]) + abs(port[1] - centre[1]), len(sinks)


def candidate(folder):
    row = {"folder": folder}
    plan = read(os.path.join(folder, "reports/floorplan.rpt"))
    row["arrangement"] = re.search(r"^arrangement\s+(\S+)", plan, re.M).group(1)
    row["gather_mean"] = figure(plan, r"^gather_mean_um\s+(\S+)", "floorplan.rpt")
    row["gather_max"] = figure(plan, r"^gather_max_um\s+(\S+)", "floorplan.rpt")
    summary_path = os.path.join(folder, "reports/place.summary.rpt")
    summary = read(summary_path)
    row["placed_wns"] = figure(summary, r"^worst slack max\s+(\S+)", summary_path)
    row["placed_tns"] = figure(summary, r"^tns max\s+(\S+)", summary_path)
    row["siso_density"] = figure(summary, r"^siso_density_pct\s+(\S+)", summary_path)
    row["siso_area"] = figure(summary, r"^siso_region_um2\s+(\S+)", summary_path)
    row["overflow"] = overflow(os.path.join(folder, "5_1_groute.log"))
    row["power_place"] = power_mw(os.path.join(folder, "reports/place_read.power.rpt"))
    row["power_repair"] = power_mw(os.path.join(folder, "reports/repair_read.power.rpt"))
    components, pins, nets = read_def(os.path.join(folder, "3_place.def"))
    by_port = write_lengths(components, pins, nets)
    if not by_port:
        raise Missing(f"no nets on the LLR macros' ports in {folder}/3_place.def")
    port = max(by_port, key=lambda key: len(by_port[key]))
    row["llr_nets"] = len(by_port[port])
    row["llr_total"] = sum(by_port[port])
    row["llr_max"] = max(by_port[port])
    row["clock_entry"], row["clock_sinks"] = clock_entry(components, pins, nets)
    cts_path = os.path.join(folder, "reports/cts.summary.rpt")
    row["cts_wns"] = figure(read(cts_path), r"^worst slack max\s+(\S+)", cts_path) if os.path.exists(cts_path) else None
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    failed = False
    for folder in arguments.folders:
        try:
            rows.append(candidate(folder))
        except (Missing, AttributeError, ValueError) as error:
            print(f"square candidates: FAIL, {folder}: {error}")
            failed = True
    if failed:
        return 1

    lines = [
        "Candidate floorplans of the square derivative",
        "",
        "==================================================  " + "  ".join(f"{'=' * 12}" for _ in rows),
        f"{'Figure':50}  " + "  ".join(f"{row['arrangement']:>12}" for row in rows),
        "==================================================  " + "  ".join(f"{'=' * 12}" for _ in rows),
    ]
    table = [
        ("Placed worst setup slack, slow corner (ns)", "placed_wns", "{:.3f}"),
        ("Placed total negative slack (ns)", "placed_tns", "{:.2f}"),
        ("Global-route overflow (tracks)", "overflow", "{:d}"),
        ("SISO region (um2)", "siso_area", "{:.0f}"),
        ("SISO region density at placement (%)", "siso_density", "{:.1f}"),
        ("Data bit gather, mean pin distance (um)", "gather_mean", "{:.0f}"),
        ("Data bit gather, largest pin distance (um)", "gather_max", "{:.0f}"),
        ("Input-to-LLR write nets", "llr_nets", "{:d}"),
        ("Input-to-LLR write length, total HPWL (um)", "llr_total", "{:.0f}"),
        ("Input-to-LLR write length, longest net (um)", "llr_max", "{:.0f}"),
        ("Clock entry to the clk sinks' centre (um)", "clock_entry", "{:.0f}"),
        ("Power of cells at placement, ideal clocks (mW)", "power_place", "{:.2f}"),
        ("Power of cells and tree before routing (mW)", "power_repair", "{:.2f}"),
    ]
    for label, key, form in table:
        lines.append(f"{label:50}  " + "  ".join(f"{form.format(row[key]):>12}" for row in rows))
    lines.append("==================================================  " + "  ".join(f"{'=' * 12}" for _ in rows))
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
