#!/usr/bin/env python3
# ============================================================================
# compact_candidates.py
# Figures of the compact derivative's candidate floorplans
# ============================================================================
import argparse
import os
import re
import sys
import textwrap

from check_floorplan import CELL_LEF, PDK_REF, lef_sizes
from square_candidates import Missing, figure, overflow, power_mw, read

SRAM_LEF_DIR = os.path.join(PDK_REF, "sg13g2_sram/lef")
FRAME_RAMS = ("u_input_buffer/u_llr_ram_0/u_sram", "u_input_buffer/u_llr_ram_1/u_sram")
BANKS = tuple(f"u_cube_store/u_bank_{index}/u_sram" for index in range(8))
INPUT_PORT = "llr_in_data"
SCAN_FLOP = "sg13g2_sdfrbp"
CLOCK_GATE = ("sg13g2_lgcp", "sg13g2_slgcp")
TOLERANCE = 0.005

# Offset of a master's point (x, y) in a placed instance, for a master of
# width w and height h, by DEF orientation
ORIENTATIONS = {
    "N": lambda w, h, x, y: (x, y),
    "S": lambda w, h, x, y: (w - x, h - y),
    "FN": lambda w, h, x, y: (w - x, y),
    "FS": lambda w, h, x, y: (x, h - y),
    "W": lambda w, h, x, y: (h - y, x),
    "E": lambda w, h, x, y: (y, w - x),
    "FW": lambda w, h, x, y: (y, x),
    "FE": lambda w, h, x, y: (h - y, w - x),
}
OUTLINE_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                        "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def read_outline(path):
    text = read(path)
    arrangement = re.search(r"^arrangement\s+(\S+)", text, re.M)
    if not arrangement:
        raise Missing(f"no arrangement in {path}")
    outline = {
        "arrangement": arrangement.group(1),
        "boxes": [tuple(float(value) for value in found.groups())
                  for found in re.finditer(r"^siso_box\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M)],
        "reach": figure(text, r"^siso_reach_um\s+(\S+)", path),
        "die_width": figure(text, r"^die_width_um\s+(\S+)", path),
        "core_width": figure(text, r"^core_width_um\s+(\S+)", path),
        "macros": {found.group(1): (float(found.group(2)), float(found.group(3)), found.group(4))
                   for found in re.finditer(r"^macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M)},
    }
    if not outline["boxes"]:
        raise Missing(f"no SISO boxes in {path}")
    return outline


def congestion_boxes(path, log_path):
    """Overflow boxes of the global route. Their sum must equal the final
    congestion report of the same run, or the folder mixes two runs."""
    text = read(path)
    boxes = [(int(found.group(1)), tuple(float(found.group(index)) for index in range(2, 6)))
             for found in re.finditer(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)]
    total = overflow(log_path)
    if sum(value for value, _ in boxes) != total:
        raise Missing(f"{path} sums to {sum(value for value, _ in boxes)} tracks, the final congestion report "
                      f"of {log_path} to {total}")
    return boxes, total


def uncertainty(path):
    text = read(path)
    found = re.search(r"^\s*(-[\d.]+)\s+[-\d.]+\s+clock uncertainty\s*$", text, re.M)
    if not found or float(found.group(1)) == 0.0:
        raise Missing(f"no setup uncertainty on the worst path of {path}")
    return -float(found.group(1))


# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        raise Missing(f"no {name} section in {path}")
    return text[start:end]


def read_def(path):
    """Placed components, ports and each net's connections."""
    text = read(path)
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            components[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / dbu,
                                                            int(found.group(4)) / dbu, found.group(5))
    ports = {}
    for entry in section(text, "PINS", path).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            ports[name.group(1)] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = [(inst.replace("\\", ""), pin)
                                   for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return components, ports, nets


def placed_macros(path):
    text = read(path)
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {found.group(1).replace("\\", ""): (found.group(2), int(found.group(3)) / dbu, int(found.group(4)) / dbu,
                                               found.group(5))
            for found in re.finditer(r"-\s+(\S+)\s+(RM_IHPSG13\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section(text, "COMPONENTS", path))}


MASTERS = {}


def master_view(master):
    """Size, signal pin shapes and the edge that holds every signal pin."""
    if master in MASTERS:
        return MASTERS[master]
    path = os.path.join(SRAM_LEF_DIR, master + ".lef")
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise Missing(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+SIGNAL", found.group(2)):
            continue
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", found.group(2))]
        if rects:
            pins[found.group(1)] = rects
    edges = {
        "bottom": ((width / 2, 0.0), lambda rect: rect[1] <= TOLERANCE),
        "top": ((width / 2, height), lambda rect: rect[3] >= height - TOLERANCE),
        "left": ((0.0, height / 2), lambda rect: rect[0] <= TOLERANCE),
        "right": ((width, height / 2), lambda rect: rect[2] >= width - TOLERANCE),
    }
    pin_edge = [centre for centre, on_edge in edges.values()
                if all(any(on_edge(rect) for rect in rects) for rects in pins.values())]
    if not pins or len(pin_edge) != 1:
        raise Missing(f"the signal pins of {master} do not lie on one edge of its outline")
    MASTERS[master] = (width, height, pins, pin_edge[0])
    return MASTERS[master]


class Macro:
    def __init__(self, name, place):
        master, self.x, self.y, self.orientation = place
        if self.orientation not in ORIENTATIONS:
            raise Missing(f"{name} has the orientation {self.orientation}")
        self.master = master
        self.width, self.height, self.pins, edge = master_view(master)
        self.edge = self.point(*edge)
        turned = self.orientation in ("W", "E", "FW", "FE")
        size = (self.height, self.width) if turned else (self.width, self.height)
        self.box = (self.x, self.y, self.x + size[0], self.y + size[1])

    def point(self, x, y):
        dx, dy = ORIENTATIONS[self.orientation](self.width, self.height, x, y)
        return self.x + dx, self.y + dy

    def pin_box(self, pin):
        if pin not in self.pins:
            raise Missing(f"{self.master} has no signal pin {pin}")
        corners = [self.point(rect[0], rect[1]) for rect in self.pins[pin]] + \
                  [self.point(rect[2], rect[3]) for rect in self.pins[pin]]
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        return min(xs), min(ys), max(xs), max(ys)

    def pin_centre(self, pin):
        x1, y1, x2, y2 = self.pin_box(pin)
        return (x1 + x2) / 2, (y1 + y2) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def touches(box, area):
    return box[0] <= area[2] + TOLERANCE and box[2] >= area[0] - TOLERANCE and \
        box[1] <= area[3] + TOLERANCE and box[3] >= area[1] - TOLERANCE


# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------
def macros_agree(outline, placed, routed, folder):
    """The outline report and both DEFs must hold the same macro places."""
    if set(placed) != set(routed) or set(placed) != set(outline):
        raise Missing(f"the outline report, 3_place.def and 5_1_groute.def of {folder} name different macros")
    for name, (master, x, y, orientation) in placed.items():
        if routed[name] != (master, x, y, orientation):
            raise Missing(f"{name} stands elsewhere in 5_1_groute.def than in 3_place.def of {folder}")
        planned = outline[name]
        if abs(planned[0] - x) > TOLERANCE or abs(planned[1] - y) > TOLERANCE or \
                OUTLINE_ORIENTATIONS.get(planned[2]) != orientation:
            raise Missing(f"{name} stands elsewhere in 3_place.def than in the outline report of {folder}")


# ----------------------------------------------------------------------------
# Channels beside the frame RAMs
# ----------------------------------------------------------------------------
def channels(outline, frames, banks):
    """The channels above and below the frame RAM pair, from the core's west
    edge to the frame RAMs' east end, each up to the nearest bank."""
    west = (outline["die_width"] - outline["core_width"]) / 2
    east = max(frame.box[2] for frame in frames)
    top = max(frame.box[3] for frame in frames)
    bottom = min(frame.box[1] for frame in frames)
    beside = [bank.box for bank in banks if bank.box[0] < east and bank.box[2] > west]
    above = [box[1] for box in beside if box[1] >= top - TOLERANCE]
    below = [box[3] for box in beside if box[3] <= bottom + TOLERANCE]
    if not above or not below:
        raise Missing("no bank above or below the frame RAMs")
    return {"north": (west, top, east, min(above)), "south": (west, max(below), east, bottom)}


def channel_use(area, components, ports, nets, macros, cell_sizes, overflow_boxes):
    x1, y1, x2, y2 = area
    covered = 0.0
    cell_boxes = {}
    for name, (master, x, y, orientation) in components.items():
        if name in macros:
            continue
        if master not in cell_sizes:
            raise Missing(f"{name} is a {master}, which the cell library does not hold")
        width, height = cell_sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        cell_boxes[name] = (x, y, x + width, y + height)
        overlap_x = min(x + width, x2) - max(x, x1)
        overlap_y = min(y + height, y2) - max(y, y1)
        if overlap_x > 0 and overlap_y > 0:
            covered += overlap_x * overlap_y

    # A cell's pins are taken at its centre, a macro's at its pin shape
    def pin_box(inst, pin):
        if inst == "PIN":
            place = ports.get(pin)
            return place and place + place
        if inst in macros:
            return macros[inst].pin_box(pin)
        box = cell_boxes.get(inst)
        if not box:
            return None
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        return centre + centre

    count = 0
    for connections in nets.values():
        for inst, pin in connections:
            box = pin_box(inst, pin)
            if box and touches(box, area):
                count += 1
                break

    tracks = sum(value for value, (bx1, by1, bx2, by2) in overflow_boxes
                 if touches(((bx1 + bx2) / 2, (by1 + by2) / 2) * 2, area))
    return 100.0 * covered / ((x2 - x1) * (y2 - y1)), count, tracks


# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------
def input_lengths(ports, nets, frames):
    """Bit i of a beat is written to A_DIN[i] and A_DIN[i + 32] of both frame
    RAMs, so each port is measured to the nearest of those four pins."""
    bits = sorted(int(found.group(1)) for found in (re.fullmatch(rf"{INPUT_PORT}\[(\d+)\]", name) for name in ports)
                  if found)
    if not bits:
        raise Missing(f"no {INPUT_PORT} ports in the placed DEF")
    connected = {(inst, pin) for connections in nets.values() for inst, pin in connections}
    lengths = []
    for bit in bits:
        targets = []
        for frame_name, frame in frames.items():
            for pin in (f"A_DIN[{bit}]", f"A_DIN[{bit + len(bits)}]"):
                if (frame_name, pin) not in connected:
                    raise Missing(f"{frame_name} {pin} is on no net of the placed DEF")
                targets.append(frame.pin_centre(pin))
        lengths.append(min(manhattan(ports[f"{INPUT_PORT}[{bit}]"], target) for target in targets))
    return sum(lengths) / len(lengths), max(lengths), len(lengths)


def bank_lengths(frames, banks):
    lengths = [manhattan(frame.edge, bank.edge) for frame in frames for bank in banks]
    return sum(lengths) / len(lengths), max(lengths)


# ----------------------------------------------------------------------------
# One candidate
# ----------------------------------------------------------------------------
def candidate(folder, cell_sizes):
    row = {"folder": os.path.basename(os.path.normpath(folder))}
    outline = read_outline(os.path.join(folder, "reports/outline.rpt"))
    row["arrangement"] = outline["arrangement"]
    row["boxes"] = outline["boxes"]
    row["reach"] = outline["reach"]

    summary_path = os.path.join(folder, "reports/place.summary.rpt")
    summary = read(summary_path)
    row["placed_wns"] = figure(summary, r"^worst slack max\s+(\S+)", summary_path)
    row["placed_tns"] = figure(summary, r"^tns max\s+(\S+)", summary_path)
    row["siso_density"] = figure(summary, r"^siso_density_pct\s+(\S+)", summary_path)
    row["uncertainty"] = uncertainty(os.path.join(folder, "reports/place.worst_paths.rpt"))
    groute_path = os.path.join(folder, "reports/groute.summary.rpt")
    row["routed_wns"] = figure(read(groute_path), r"^worst slack max\s+(\S+)", groute_path)
    overflow_boxes, row["overflow"] = congestion_boxes(os.path.join(folder, "reports/groute.congestion.rpt"),
                                                       os.path.join(folder, "5_1_groute.log"))

    place_path = os.path.join(folder, "3_place.def")
    components, ports, nets = read_def(place_path)
    placed = {name: place for name, place in components.items() if place[0].startswith("RM_IHPSG13")}
    for name in FRAME_RAMS + BANKS:
        if name not in placed:
            raise Missing(f"no {name} in {place_path}")
    macros_agree(outline["macros"], placed, placed_macros(os.path.join(folder, "5_1_groute.def")), folder)

    # The placed slack counts the scan flip-flops and the clock gates
    masters = [place[0] for place in components.values()]
    row["scan_flops"] = sum(master.startswith(SCAN_FLOP) for master in masters)
    row["clock_gates"] = sum(master.startswith(CLOCK_GATE) for master in masters)
    if not row["scan_flops"] or not row["clock_gates"]:
        raise Missing(f"{place_path} holds {row['scan_flops']} scan flip-flops and {row['clock_gates']} clock gates")

    macros = {name: Macro(name, place) for name, place in placed.items()}
    frames = {name: macros[name] for name in FRAME_RAMS}
    banks = [macros[name] for name in BANKS]
    for side, area in channels(outline, list(frames.values()), banks).items():
        row[f"{side}_area"] = area
        row[f"{side}_cells"], row[f"{side}_nets"], row[f"{side}_overflow"] = \
            channel_use(area, components, ports, nets, macros, cell_sizes, overflow_boxes)
    row["input_mean"], row["input_max"], row["input_ports"] = input_lengths(ports, nets, frames)
    row["bank_mean"], row["bank_max"] = bank_lengths(frames.values(), banks)

    power_path = os.path.join(folder, "reports/place_read.power.rpt")
    row["power"] = power_mw(power_path) if os.path.exists(power_path) else None
    return row


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def box_text(box):
    return "{:.0f},{:.0f} {:.0f},{:.0f}".format(*box)


def pair(row, key, form):
    return f"{form.format(row['north_' + key])} / {form.format(row['south_' + key])}"


COLUMNS = [
    (("Candidate",), lambda row: [row["folder"]]),
    (("Arrangement",), lambda row: [row["arrangement"]]),
    (("SISO boxes (um)",), lambda row: [box_text(box) + (";" if index < len(row["boxes"]) - 1 else "")
                                        for index, box in enumerate(row["boxes"])]),
    (("Reach", "(um)"), lambda row: [f"{row['reach']:.0f}"]),
    (("Placed", "WNS (ns)"), lambda row: [f"{row['placed_wns']:.3f}"]),
    (("Placed", "TNS (ns)"), lambda row: [f"{row['placed_tns']:.3f}"]),
    (("Routed", "WNS (ns)"), lambda row: [f"{row['routed_wns']:.3f}"]),
    (("Overflow", "(tracks)"), lambda row: [f"{row['overflow']:d}"]),
    (("SISO", "density (%)"), lambda row: [f"{row['siso_density']:.1f}"]),
    (("Channel", "cells (%)"), lambda row: [pair(row, "cells", "{:.1f}")]),
    (("Channel", "nets"), lambda row: [pair(row, "nets", "{:d}")]),
    (("Channel", "overflow"), lambda row: [pair(row, "overflow", "{:d}")]),
    (("Input to", "RAM, mean", "(um)"), lambda row: [f"{row['input_mean']:.0f}"]),
    (("Input to", "RAM, max", "(um)"), lambda row: [f"{row['input_max']:.0f}"]),
    (("RAM to", "bank, mean", "(um)"), lambda row: [f"{row['bank_mean']:.0f}"]),
    (("RAM to", "bank, max", "(um)"), lambda row: [f"{row['bank_max']:.0f}"]),
    (("Power", "(mW)"), lambda row: ["not read" if row["power"] is None else f"{row['power']:.2f}"]),
]

DEFINITIONS = [
    ("Candidate", "The flow folder under build that holds the candidate's placement and global route."),
    ("Arrangement", "The frame RAMs back to back, with their pins to the north and south channels, or facing "
                    "each other across the input channel."),
    ("SISO boxes", "Lower-left and upper-right corners of the SISO region's boxes in the outline report, the main "
                   "box first and then the boxes in the channels above and below the frame RAMs."),
    ("Reach", "How far the channel boxes reach west of the main box."),
    ("Placed WNS and TNS", "Worst setup slack and total negative slack at the slow corner after placement, with "
                           "ideal clocks, the scan flip-flops and clock gates placed, and the derates and setup "
                           "uncertainty of the constraints."),
    ("Routed WNS", "Worst setup slack over the slow and fast corners after the clock tree, the repair and the "
                   "global route."),
    ("Overflow", "Total of the final congestion report of the global route."),
    ("SISO density", "Area of the standard cells whose centres lie in the SISO region over the region's area, at "
                     "placement."),
    ("Channel cells, nets and overflow", "North / south. The channels run from the core's west edge to the frame "
                                         "RAMs' east end, and from the frame RAM pair's edge to the nearest bank. "
                                         "Cells is the share of a channel's area that the placed standard cells "
                                         "cover. Nets counts the nets with a pin in a channel or on its edge, a "
                                         "cell's pins taken at its centre and a macro's at its pin shapes, so "
                                         "the frame RAM and bank pins on the edge are counted. Overflow sums the "
                                         "global-route overflow of the congestion boxes centred in a channel."),
    ("Input to RAM", "For each llr_in_data port, the Manhattan distance to the nearest A_DIN pin that its "
                     "bit reaches (bit i to A_DIN[i] and A_DIN[i + 32] of both frame RAMs), as a mean and a "
                     "maximum over the ports."),
    ("RAM to bank", "Manhattan distance from the centre of each frame RAM's pin edge to the centre of "
                    "each bank's pin edge, as a mean and a maximum over the 16 pairs."),
    ("Power", "Standard cells and clock at placement with ideal clocks, from the power read of the placed "
              "design, without the macros."),
]


def table(rows):
    columns = []
    for header, cells in COLUMNS:
        texts = [cells(row) for row in rows]
        width = max(len(line) for line in list(header) + [line for text in texts for line in text])
        columns.append((header, texts, width))
    rule = "  ".join("=" * width for _, _, width in columns)

    def lines(cells):
        height = max(len(cell) for cell in cells)
        return ["  ".join(f"{(cell[index] if index < len(cell) else ''):{width}}"
                          for cell, (_, _, width) in zip(cells, columns)).rstrip()
                for index in range(height)]

    text = [rule]
    text += lines([header for header, _, _ in columns])
    text.append(rule)
    for index in range(len(rows)):
        text += lines([texts[index] for _, texts, _ in columns])
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--require-power", action="store_true",
                        help="fail where a candidate has no power read at placement")
    arguments = parser.parse_args()

    cell_sizes = lef_sizes(CELL_LEF)
    rows = []
    failed = False
    for folder in arguments.folders:
        try:
            rows.append(candidate(folder, cell_sizes))
        except (Missing, AttributeError, ValueError) as error:
            print(f"compact candidates: FAIL, {folder}: {error}")
            failed = True
    # The power report comes later than the layout, so by default its absence
    # is printed and the column says so
    for row in rows:
        if row["power"] is None:
            verdict = "FAIL" if arguments.require_power else "NOTE"
            print(f"compact candidates: {verdict}, {row['folder']} has no reports/place_read.power.rpt, so its "
                  "power is not read")
            failed = failed or arguments.require_power
    # A table left from an earlier run would read as this run's
    if failed:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1

    lines = ["The candidate floorplans of the compact derivative are compared in the table below, one row for "
             "each flow folder, at placement and global route.", ""]
    lines += table(rows)
    lines.append("")
    for term, definition in DEFINITIONS:
        lines.append(term)
        lines += textwrap.wrap(definition, width=100, initial_indent="    ", subsequent_indent="    ")
        lines.append("")
    text = "\n".join(lines)
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text)
    for row in rows:
        print(f"compact candidates: {row['folder']}: {row['scan_flops']} scan flip-flops, {row['clock_gates']} "
              f"clock gates, setup uncertainty {row['uncertainty']:.3f} ns on the placed worst path, "
              f"{row['input_ports']} input ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
