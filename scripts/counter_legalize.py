#!/usr/bin/env python3
# ============================================================================
# counter_legalize.py
# New cells of the counter ECO put on clear sites
# ============================================================================
"""Places every cell of the repaired DEF that release 1.3 does not hold on
free sites whose Metal1 and Metal2 are clear of the wiring that stays,
keeping a cell where it stands when that is already so, and takes out the
fill under the new cells. Every cell of release 1.3 must keep its master,
place and orientation."""

import argparse
import collections
import math
import re
import sys

from eco_layout import FILL_PATTERN, Layout, escape, read_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.3's routed DEF")
    parser.add_argument("--repaired", required=True, help="DEF after the patch and its repair")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="placed DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-cells", required=True, help="names of the cells that release 1.3 does not hold")
    parser.add_argument("--previous", help="an earlier legal DEF of the change, whose cells keep their places")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start = Layout(arguments.start)
    layout = Layout(arguments.repaired)
    step = layout.site_width
    row_height = sizes["_row_height"]

    # Release 1.3's cells as they were, and those of an earlier legal
    # placement where they stood, in a size of the same width
    errors = []
    new = []
    to_place = []
    previous = Layout(arguments.previous) if arguments.previous else None
    for name, (master, x, y, orient, status) in layout.cells.items():
        # Fill comes and goes with the new cells
        if FILL_PATTERN.match(master):
            continue
        if name not in start.cells:
            new.append(name)
            if previous is None or name not in previous.cells:
                to_place.append(name)
            else:
                old_master, old_x, old_y, old_orient, old_status = previous.cells[name]
                # A new cell that the repair resized or moved is placed again
                if (old_x, old_y, old_orient) != (x, y, orient) or sizes[old_master][0] != sizes[master][0]:
                    to_place.append(name)
            continue
        if start.cells[name][:4] != (master, x, y, orient):
            errors.append(f"{name}: {start.cells[name][:4]} became {(master, x, y, orient)}")
    removed = [n for n in start.cells if n not in layout.cells]
    if errors:
        for error in errors[:20]:
            print(f"counter_legalize: {error}", file=sys.stderr)
        print(f"counter_legalize: FAIL, {len(errors)} cells moved or changed that must stand", file=sys.stderr)
        return 1

    # Sites with no cell of release 1.3 and clear of the held wiring; the
    # repaired DEF holds wires only on the nets that keep them
    sites = layout.free_sites(sizes, set(to_place), set())
    free = {}
    for row_y, row_sites in sites.items():
        free[row_y] = set(row_sites)
    orient_of = layout.row_orient()

    def span(x, master):
        return range(x, x + math.ceil(sizes[master][0] / step) * step, step)

    # Cells that already stand on free, clear sites keep their place
    kept, moved = [], []
    order = sorted(to_place, key=lambda n: -sizes[layout.cells[n][0]][0])
    waiting = []
    for name in order:
        master, x, y, orient, status = layout.cells[name]
        cells = list(span(x, master))
        if y in free and all(site in free[y] for site in cells) and (x - layout.rows[0][1]) % step == 0:
            free[y].difference_update(cells)
            kept.append(name)
        else:
            waiting.append(name)

    runs = {}
    for row_y, row_sites in free.items():
        row_runs = []
        for site in sorted(row_sites):
            if row_runs and row_runs[-1][1] == site:
                row_runs[-1][1] = site + step
            else:
                row_runs.append([site, site + step])
        runs[row_y] = row_runs
    row_ys = sorted(runs)
    places = {}
    for name in waiting:
        master, x, y, orient, status = layout.cells[name]
        width = math.ceil(sizes[master][0] / step) * step
        tx = round(x / step) * step
        best = None
        for row_y in sorted(row_ys, key=lambda r: abs(r - y)):
            dy = abs(row_y - y)
            if best is not None and dy >= best[0]:
                break
            for left, right in runs[row_y]:
                if right - left < width:
                    continue
                px = max(left, min(right - width, tx))
                cost = dy + abs(px - tx)
                if best is None or cost < best[0]:
                    best = (cost, row_y, px, left, right)
        if best is None:
            print(f"counter_legalize: no clear sites for {name}", file=sys.stderr)
            return 1
        cost, row_y, px, left, right = best
        places[name] = (px, row_y, orient_of[row_y], cost)
        row_runs = runs[row_y]
        index = row_runs.index([left, right])
        pieces = [[left, px]] if px > left else []
        if px + width < right:
            pieces.append([px + width, right])
        row_runs[index:index + 1] = pieces
        moved.append(name)

    # Fill under the new cells goes
    final = {}
    for name in to_place:
        master, x, y, orient, status = layout.cells[name]
        if name in places:
            x, y, orient, cost = places[name]
        final[name] = (master, x, y, orient_of[y])
    occupied = collections.defaultdict(list)
    for name, (master, x, y, orient) in final.items():
        occupied[y].append((x, x + sizes[master][0]))
    fill_removed = set()
    for name, (master, x, y, orient, status) in layout.cells.items():
        if not FILL_PATTERN.match(master):
            continue
        right = x + sizes[master][0]
        if any(r > x and l < right for l, r in occupied.get(y, [])):
            fill_removed.add(name)

    # Placed DEF
    text = layout.text
    start_index = text.index("\nCOMPONENTS ")
    end_index = text.index("\nEND COMPONENTS", start_index)
    body = text[text.index("\n", start_index + 1):end_index]
    lines = []
    count = 0
    for entry in re.split(r"(?=\n\s*- )", body):
        if not entry.strip():
            continue
        name = entry.split()[1].replace("\\", "")
        if name in fill_removed:
            continue
        if name in final:
            master, x, y, orient = final[name]
            entry = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+ ;",
                           f"+ PLACED ( {x} {y} ) {orient} ;", entry)
        lines.append(entry)
        count += 1
    out_text = text[:start_index] + f"\nCOMPONENTS {count} ;" + "".join(lines) + text[end_index:]
    with open(arguments.out, "w") as out:
        out.write(out_text)

    with open(arguments.new_cells, "w") as out:
        for name in sorted(new):
            out.write(escape(name) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"new cells: {len(new)}, placed here {len(to_place)}: kept in place {len(kept)}, moved {len(moved)}\n")
        fill_gone = sum(1 for n in removed if FILL_PATTERN.match(start.cells[n][0]))
        report.write(f"cells of release 1.3 missing: {len(removed) - fill_gone} logic, {fill_gone} fill\n")
        report.write(f"fill cells removed under new cells: {len(fill_removed)}\n")
        if moved:
            distances = sorted(places[n][3] / 1000 for n in moved)
            report.write(f"moved by: median {distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um\n")
        report.write("# fill removed\n")
        for name in sorted(fill_removed):
            report.write(name + "\n")
    print(f"counter_legalize: {len(new)} new cells, {len(to_place)} placed here, {len(kept)} kept in place, {len(moved)} moved, "
          f"{len(fill_removed)} fill cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
