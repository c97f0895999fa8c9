#!/usr/bin/env python3
# ============================================================================
# eco_layout.py
# Routed DEF reading for a placement ECO
# ============================================================================
"""Rows, cells, pins and wiring of a routed DEF, and the sites that a new
cell may take: sites that no cell but fill holds and whose Metal1 and Metal2
are clear of the wiring that stays."""

import bisect
import collections
import re

FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")

# Half widths of the default wires and of a via's landing on Metal1 and
# Metal2 (nm), and the clearance kept around them. Metal1 keeps more, since
# a new cell's pins and their access vias lie on it.
HALF_WIDTH = {"Metal1": 80, "Metal2": 100}
VIA_HALF = {"Via1": (185, 185), "Via2": (185, 185)}
CLEARANCE = {"Metal1": 400, "Metal2": 200}


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    """A name as DEF writes it: hierarchy dividers and bus brackets escaped."""
    return re.sub(r"([/\[\]])", r"\\\1", unescape(name))


class Layout:
    """The parts of a routed DEF that the ECO needs."""

    def __init__(self, path):
        self.text = open(path).read()
        self.rows = []
        self.cells = {}
        self.pins = {}
        self.net_pins = {}
        self.net_entries = {}
        self.site_width = None
        self._read_rows()
        self._read_components()
        self._read_pins()
        self._read_nets()

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------
    def section(self, name):
        start = self.text.index(f"\n{name} ")
        end = self.text.index(f"\nEND {name}", start)
        return self.text[self.text.index("\n", start + 1):end]

    def _read_rows(self):
        for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;",
                                 self.text, re.M):
            name, site, x, y, orient, count, step = match.groups()
            self.rows.append((int(y), int(x), int(count), int(step), orient))
            self.site_width = int(step)
        self.rows.sort()

    def _read_components(self):
        pattern = re.compile(r"^\s*- (\S+) (\S+)(.*?) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
        for match in pattern.finditer(self.section("COMPONENTS")):
            name, master, _, status, x, y, orient = match.groups()
            self.cells[unescape(name)] = (master, int(x), int(y), orient, status)

    def _read_pins(self):
        for entry in self.section("PINS").split("\n    - ")[1:]:
            name = entry.split()[0]
            net = re.search(r"\+ NET (\S+)", entry).group(1)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[unescape(name)] = (unescape(net), int(place.group(1)), int(place.group(2)))

    def _read_nets(self):
        body = self.section("NETS")
        for piece in re.split(r"\n\s*- ", body)[1:]:
            name = unescape(piece.split(None, 1)[0])
            head = piece.split("+", 1)[0]
            self.net_pins[name] = sorted((unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            self.net_entries[name] = piece

    # ------------------------------------------------------------------------
    # Wiring
    # ------------------------------------------------------------------------
    def low_metal_boxes(self, skip):
        """Metal1 and Metal2 boxes of every routed net not in skip, grown by
        the clearance, as {layer: [(x1, y1, x2, y2)]}."""
        boxes = collections.defaultdict(list)
        for name, entry in self.net_entries.items():
            if name in skip or "+ ROUTED" not in entry:
                continue
            wide = "NONDEFAULTRULE" in entry
            for statement in re.split(r"\+ ROUTED|\bNEW\b", entry[entry.index("+ ROUTED"):]):
                tokens = statement.replace(";", " ").split()
                if not tokens or tokens[0].startswith("+"):
                    continue
                layer = tokens[0]
                points = []
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        if points and tokens[index - 1] == "RECT":
                            x, y = points[-1]
                            dx1, dy1, dx2, dy2 = (int(v) for v in values)
                            if layer in HALF_WIDTH:
                                room = CLEARANCE[layer]
                                boxes[layer].append((x + dx1 - room, y + dy1 - room, x + dx2 + room, y + dy2 + room))
                        else:
                            x = points[-1][0] if values[0] == "*" else int(values[0])
                            y = points[-1][1] if values[1] == "*" else int(values[1])
                            if points and layer in HALF_WIDTH:
                                half = HALF_WIDTH[layer] * (2 if wide else 1) + CLEARANCE[layer]
                                (ax, ay) = points[-1]
                                boxes[layer].append((min(ax, x) - half, min(ay, y) - half,
                                                     max(ax, x) + half, max(ay, y) + half))
                            points.append((x, y))
                        index = close + 1
                    elif token in ("RECT", "TAPER", "VIRTUAL", "MASK") or token.startswith("+"):
                        index += 1
                    else:
                        via = token.split("_")[0]
                        if via in VIA_HALF and points:
                            x, y = points[-1]
                            hx, hy = VIA_HALF[via]
                            lower = "Metal1" if via == "Via1" else "Metal2"
                            for layer_name in {lower, "Metal2"}:
                                room = CLEARANCE[layer_name]
                                boxes[layer_name].append((x - hx - room, y - hy - room, x + hx + room, y + hy + room))
                        index += 1
        return boxes

    # ------------------------------------------------------------------------
    # Sites
    # ------------------------------------------------------------------------
    def free_sites(self, sizes, removed, skip_nets):
        """{row y: sorted free site x} for sites that hold no cell but fill
        (or a removed cell) and no Metal1 or Metal2 box of a kept net."""
        row_height = sizes.get("_row_height")
        free = {}
        for y, x0, count, step, orient in self.rows:
            free[y] = set(range(x0, x0 + count * step, step))
        row_ys = sorted(free)
        for name, (master, x, y, orient, status) in self.cells.items():
            if name in removed or FILL_PATTERN.match(master) or master not in sizes:
                continue
            width, height = sizes[master]
            for row_y in row_ys[bisect.bisect_left(row_ys, y):]:
                if row_y >= y + height:
                    break
                for site in range(x, x + width, self.site_width):
                    free[row_y].discard(site)
        for layer_boxes in self.low_metal_boxes(skip_nets).values():
            for x1, y1, x2, y2 in layer_boxes:
                for row_y in row_ys[max(0, bisect.bisect_left(row_ys, y1 - row_height)):]:
                    if row_y >= y2:
                        break
                    if row_y + row_height <= y1:
                        continue
                    # Keep the rails' margin: a box that only touches a row's
                    # edge rail region does not block its sites
                    if y2 <= row_y + 300 or y1 >= row_y + row_height - 300:
                        continue
                    start = (x1 // self.site_width) * self.site_width
                    for site in range(start - self.site_width, x2 + 1, self.site_width):
                        if site + self.site_width > x1 and site < x2:
                            free[row_y].discard(site)
        return {y: sorted(sites) for y, sites in free.items()}

    def row_orient(self):
        return {y: orient for y, x0, count, step, orient in self.rows}


def read_sizes(lef_paths):
    """Cell sizes in nm from LEF, with the core row height."""
    sizes = {}
    heights = collections.Counter()
    for path in lef_paths:
        master = None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                master = tokens[1]
            elif tokens[0] == "SIZE" and master:
                width = round(float(tokens[1]) * 1000)
                height = round(float(tokens[3]) * 1000)
                sizes[master] = (width, height)
                if master.startswith("sg13g2_"):
                    heights[height] += 1
                master = None
    sizes["_row_height"] = heights.most_common(1)[0][0]
    return sizes
