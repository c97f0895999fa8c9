#!/usr/bin/env python3
# ============================================================================
# feed_points.py
# Supply feed points where the chip's straps cross
# ============================================================================
import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Assumed chip grid on TopMetal2
# ----------------------------------------------------------------------------
# Horizontal straps of both nets alternate at half the pitch, symmetric about
# the block's mid-height and from the bottom in this order. Sizes are in um.
CHIP_STRAP_PITCH = 200.0
CHIP_STRAP_WIDTH = 10.0
CHIP_STRAP_ORDER = ("VSS", "VDD")

PIN_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")

# Where to stop reading the DEF
SECTION_END = re.compile(r"^END\s+(PINS|SPECIALNETS)\b")


class DefError(Exception):
    pass


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_sections(path):
    units = None
    die = None
    sections = {"PINS": [], "SPECIALNETS": []}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = tuple(int(value) for value in found.groups())
                found = re.match(r"^(PINS|SPECIALNETS)\s+\d+", line)
                if found:
                    current = found.group(1)
                continue
            if SECTION_END.match(line):
                current = None
                continue
            sections[current].append(line)
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA line")
    for name, lines in sections.items():
        if not lines:
            raise DefError(f"no {name} section")
    return units, die, sections


def statements(lines):
    text = " ".join(line.strip() for line in lines if not line.lstrip().startswith("#"))
    for statement in text.split(";"):
        words = tokens(statement)
        if words and words[0] == "-":
            yield words


# A point may carry an extension value before its closing parenthesis.
def point(words, index):
    end = index + 3 if index + 3 < len(words) and words[index + 3] == ")" else index + 4
    if words[index] != "(" or end >= len(words) or words[end] != ")":
        raise DefError(f"unreadable point near '{' '.join(words[index:index + 5])}'")
    return words[index + 1], words[index + 2], end + 1


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
def supply_pins(lines):
    pins = {net: [] for net in NETS}
    for words in statements(lines):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net not in pins:
            continue
        shapes = []
        place = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x1, y1, index = point(words, index)
                x2, y2, index = point(words, index)
                shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                x, y, index = point(words, index + 1)
                place = (int(x), int(y), words[index])
                for layer, x1, y1, x2, y2 in shapes:
                    if place[2] != "N":
                        raise DefError(f"pin {words[1]} has orientation {place[2]}, only N is read")
                    pins[net].append((layer, place[0] + min(x1, x2), place[1] + min(y1, y2),
                                      place[0] + max(x1, x2), place[1] + max(y1, y2)))
                shapes = []
                continue
            index += 1
        if shapes:
            raise DefError(f"pin {words[1]} has shapes without a placement")
    return pins


# ----------------------------------------------------------------------------
# Supply wires
# ----------------------------------------------------------------------------
def supply_wires(lines):
    wires = {}
    for words in statements(lines):
        net = words[1]
        rects = wires.setdefault(net, [])
        index = 2
        while index < len(words):
            word = words[index]
            if word == "RECT" and index + 1 < len(words):
                layer = words[index + 1]
                x1, y1, index = point(words, index + 2)
                x2, y2, index = point(words, index)
                rects.append((layer, min(int(x1), int(x2)), min(int(y1), int(y2)),
                              max(int(x1), int(x2)), max(int(y1), int(y2))))
                continue
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = int(words[index + 2])
                index += 3
                path = []
                while index < len(words) and words[index] not in ("NEW", ";") and not (
                        words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT",
                                                                   "POLYGON", "USE", "SOURCE", "WEIGHT", "ORIGINAL",
                                                                   "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE")):
                    if words[index] == "(":
                        x, y, index = point(words, index)
                        last = path[-1] if path else None
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        path.append((x, y))
                        continue
                    index += 1
                if width == 0:
                    continue
                half = width // 2
                for (xa, ya), (xb, yb) in zip(path, path[1:]):
                    if xa != xb and ya != yb:
                        raise DefError(f"diagonal wire of {net} on {layer} from ({xa} {ya}) to ({xb} {yb})")
                    if xa == xb:
                        rects.append((layer, xa - half, min(ya, yb), xa + half, max(ya, yb)))
                    else:
                        rects.append((layer, min(xa, xb), ya - half, max(xa, xb), ya + half))
                continue
            index += 1
    return wires


def covered(rects, x1, y1, x2, y2):
    spans = sorted((ry1, ry2) for _, rx1, ry1, rx2, ry2 in rects if rx1 <= x1 and rx2 >= x2)
    reach = y1
    for low, high in spans:
        if low > reach:
            break
        reach = max(reach, high)
        if reach >= y2:
            return True
    return False


def touches(rects, x1, y1, x2, y2):
    return any(rx1 < x2 and rx2 > x1 and ry1 < y2 and ry2 > y1 for _, rx1, ry1, rx2, ry2 in rects)


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def chip_straps(die, units):
    low, high = die[1], die[3]
    step = CHIP_STRAP_PITCH * units / 2.0
    half = CHIP_STRAP_WIDTH * units / 2.0
    centre = (low + high) / 2.0 + step / 2.0
    while centre - step - half >= low:
        centre -= step
    straps = {net: [] for net in NETS}
    index = 0
    while centre + half <= high:
        straps[CHIP_STRAP_ORDER[index % 2]].append(round(centre))
        centre += step
        index += 1
    return straps


# Upright rectangles by column, with the y spans that each column covers
def spans(rects):
    columns = {}
    for _, x1, y1, x2, y2 in sorted(rects, key=lambda rect: (rect[1], rect[3], rect[2])):
        merged = columns.setdefault((x1, x2), [])
        if merged and y1 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], y2)
        else:
            merged.append([y1, y2])
    return columns


def feed_points(units, die, pins, wires):
    # The chip's straps are laid over the height of the block's supply pins,
    # centred on them, so that none crosses a pin's end.
    upright = [rect for net in NETS for rect in pins[net]
               if rect[0] == PIN_LAYER and rect[4] - rect[2] > rect[3] - rect[1]]
    if not upright:
        raise DefError(f"no upright {PIN_LAYER} supply pin")
    span = (die[0], min(rect[2] for rect in upright), die[2], max(rect[4] for rect in upright))
    straps = chip_straps(span, units)
    half = round(CHIP_STRAP_WIDTH * units / 2.0)
    points = {}
    for net in NETS:
        pin_rects = [rect for rect in pins[net] if rect[0] == PIN_LAYER and rect[4] - rect[2] > rect[3] - rect[1]]
        if not pin_rects:
            raise DefError(f"{net} has no upright {PIN_LAYER} pin")
        own = [rect for rect in wires.get(net, []) if rect[0] == PIN_LAYER]
        others = [rect for name, rects in wires.items() if name != net for rect in rects if rect[0] == PIN_LAYER]
        if not own:
            raise DefError(f"{net} has no {PIN_LAYER} wire")
        found = []
        for y in straps[net]:
            for (x1, x2), column in sorted(spans(pin_rects).items()):
                where = f"{net} at ({(x1 + x2) / 2.0 / units:.3f}, {y / units:.3f})"
                box = (x1, y - half, x2, y + half)
                if not any(low < box[3] and high > box[1] for low, high in column):
                    continue
                # A strap that ends under the chip's strap would get a part of
                # a via array, which the chip is not assumed to draw.
                if not any(low <= box[1] and high >= box[3] for low, high in column):
                    raise DefError(f"chip strap crosses the end of a {PIN_LAYER} pin of {net}: {where}")
                if not covered(own, *box):
                    raise DefError(f"feed point of {net} falls off its {PIN_LAYER} straps: {where}")
                if touches(others, *box):
                    raise DefError(f"feed point of {net} lies on another net's {PIN_LAYER} wire: {where}")
                found.append(((x1 + x2) / 2.0 / units, y / units))
        if not found:
            raise DefError(f"no chip strap of {net} crosses its {PIN_LAYER} pins")
        points[net] = found
    return straps, points


def write_sources(path, def_path, units, straps, points):
    lines = [
        "# " + "-" * 76,
        f"# {os.path.basename(path)}",
        "# Supply feed points of the chip's TopMetal2 straps",
        "# " + "-" * 76,
        "",
        f"# Written by scripts/feed_points.py from {os.path.basename(def_path)}. The chip's",
        f"# TopMetal2 straps are {CHIP_STRAP_WIDTH:g} um wide at a pitch of {CHIP_STRAP_PITCH:g} um per net, and",
        f"# each joins the {PIN_LAYER} straps of its net where they cross.",
        "",
        "[power]",
    ]
    for net in NETS:
        rows = ", ".join(f"{y / units:.3f}" for y in straps[net])
        lines.append(f"# {net}: {len(points[net])} points, chip straps at y = {rows}")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{PIN_LAYER}", {x:9.3f}, {y:9.3f}],' for x, y in points[net]]
        lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Feed points of the chip's TopMetal2 straps as sign-off power sources")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the supply pins and straps")
    parser.add_argument("--out", required=True, help="sign-off include to write")
    args = parser.parse_args()

    try:
        units, die, sections = read_sections(args.def_path)
        pins = supply_pins(sections["PINS"])
        wires = supply_wires(sections["SPECIALNETS"])
        straps, points = feed_points(units, die, pins, wires)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 1

    write_sources(args.out, args.def_path, units, straps, points)
    for net in NETS:
        print(f"feed_points: {net} {len(points[net])} points on {len(straps[net])} chip straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
