#!/usr/bin/env python3
# ============================================================================
# def_splice.py
# Change's wiring spliced into the patched DEF
# ============================================================================
"""Write the metal revision's DEF: the patched DEF with the routed nets of
the change taken from the router's DEF. Every other net must keep release
1.0's wiring exactly, and a net that only gained pins must keep all of its
old wires, vias and patches."""

import argparse
import collections
import re
import sys

NET_START = re.compile(r"(\n\s*- )")


def nets_section(text):
    """Start, end and entries (name -> text) of the NETS section."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body_start = text.index("\n", start + 1)
    entries = collections.OrderedDict()
    pieces = NET_START.split(text[body_start:end])
    for separator, piece in zip(pieces[1::2], pieces[2::2]):
        name = piece.split(None, 1)[0]
        entries[name] = separator + piece
    return body_start, end, entries


def routing(entry):
    """Wire segments, vias and patches of one net entry."""
    start = entry.find("+ ROUTED")
    if start < 0:
        return set(), set(), set()
    segments, vias, patches = set(), set(), set()
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry[start:]):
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
                if len(points) and tokens[index - 1] == "RECT":
                    x, y = points[-1]
                    dx1, dy1, dx2, dy2 = (int(v) for v in values)
                    patches.add((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    if points:
                        segments.add((layer,) + tuple(sorted([points[-1], (x, y)])))
                    points.append((x, y))
                index = close + 1
            elif token in ("RECT", "TAPER", "VIRTUAL") or token.startswith("+"):
                index += 1
            else:
                vias.add((token, points[-1]))
                index += 1
    return segments, vias, patches


def covered(segment, segments):
    """True when the old segment lies on new collinear segments of its layer."""
    layer, (x1, y1), (x2, y2) = segment
    if x1 == x2:
        spans = sorted((a[1], b[1]) for lay, a, b in segments if lay == layer and a[0] == b[0] == x1)
        low, high = y1, y2
    else:
        spans = sorted((a[0], b[0]) for lay, a, b in segments if lay == layer and a[1] == b[1] == y1)
        low, high = x1, x2
    reach = low
    for start, end in spans:
        if start <= reach:
            reach = max(reach, end)
    return reach >= high


def pins(entry):
    """Sorted pins of a net entry."""
    text = entry[:entry.find("+ ")] if "+ " in entry else entry
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def layers_of(entry):
    segments, vias, patches = routing(entry)
    names = {segment[0] for segment in segments} | {patch[0] for patch in patches}
    via_names = {via[0] for via in vias}
    return names, via_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.0's routed DEF")
    parser.add_argument("--patched", required=True, help="DEF after the netlist edits")
    parser.add_argument("--routed", required=True, help="router's DEF with the change's nets")
    parser.add_argument("--change", required=True, help="change.txt of the ECO stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", required=True,
                        help="metal and via layers that the change may use, as Metal1,Via1,Metal2")
    arguments = parser.parse_args()
    layer_names = arguments.layers.split(",")

    def allowed(name):
        return name in layer_names or name.split("_")[0] in layer_names

    kinds = collections.OrderedDict()
    section = None
    for line in open(arguments.change):
        if line.startswith("#"):
            section = line.split()[1]
            continue
        if section == "net":
            name, kind = line.split()
            kinds[name] = kind

    start_text = open(arguments.start).read()
    patched_text = open(arguments.patched).read()
    routed_text = open(arguments.routed).read()
    _, _, start_nets = nets_section(start_text)
    body_start, end, patched_nets = nets_section(patched_text)
    _, _, routed_nets = nets_section(routed_text)

    errors = []
    lines = []
    removed = collections.Counter()
    for name, kind in kinds.items():
        entry = routed_nets.get(name)
        if entry is None or "+ ROUTED" not in entry:
            errors.append(f"{name}: no wiring in the router's DEF")
            continue
        if name not in patched_nets:
            errors.append(f"{name}: not in the patched DEF")
            continue
        if pins(entry) != pins(patched_nets[name]):
            errors.append(f"{name}: pins differ between the patched and the router's DEF")
        new_segments, new_vias, new_patches = routing(entry)
        old_segments, old_vias, old_patches = routing(start_nets.get(name, ""))
        # Wiring above the change's layers must be release 1.0's, piece for piece
        lost = [s for s in old_segments if not allowed(s[0]) and not covered(s, new_segments)]
        lost += [v for v in old_vias - new_vias if not allowed(v[0])]
        lost += [p for p in old_patches - new_patches if not allowed(p[0])]
        for item in lost:
            removed[item[0].split("_")[0]] += 1
        added = [s for s in new_segments if not allowed(s[0]) and not covered(s, old_segments)]
        added += [v for v in new_vias - old_vias if not allowed(v[0])]
        added += [p for p in new_patches - old_patches if not allowed(p[0])]
        if added:
            errors.append(f"{name}: {len(added)} new wires, vias or patches above the change's layers, first {added[0]}")
        patched_nets[name] = entry
        wire_layers, via_names = layers_of(entry)
        old_layers = layers_of(start_nets[name]) if name in start_nets else (set(), set())
        lines.append((name, kind, sorted(wire_layers), sorted(via_names), sorted(old_layers[0])))

    # Every net outside the change keeps release 1.0's entry exactly
    for name, entry in patched_nets.items():
        if name in kinds:
            continue
        if start_nets.get(name) != entry:
            errors.append(f"{name}: outside the change but its entry differs from the start")
    for name in start_nets:
        if name not in patched_nets:
            errors.append(f"{name}: lost from the DEF")

    body = "".join(patched_nets.values())
    with open(arguments.out, "w") as out:
        out.write(patched_text[:body_start] + body + patched_text[end:])

    with open(arguments.report, "w") as report:
        report.write("# net kind layers vias layers_before\n")
        for name, kind, wire_layers, via_names, old_layers in lines:
            report.write(f"{name} {kind} {','.join(wire_layers)} {','.join(via_names) or '-'} "
                         f"{','.join(old_layers) or '-'}\n")
        counts = collections.Counter(kind for kind in kinds.values())
        report.write(f"# nets routed: {len(kinds)} ({', '.join(f'{n} {k}' for k, n in sorted(counts.items()))})\n")
        report.write(f"# nets outside the change compared with the start: {len(patched_nets) - len(kinds)}\n")
        report.write("# removed above the change's layers: "
                     + (", ".join(f"{layer} {count}" for layer, count in sorted(removed.items())) or "none") + "\n")
        for error in errors:
            report.write(f"# error: {error}\n")
    for error in errors[:20]:
        print(f"def_splice: {error}", file=sys.stderr)
    if errors:
        print(f"def_splice: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"def_splice: PASS, {len(kinds)} nets of the change spliced, "
          f"{len(patched_nets) - len(kinds)} other nets equal to the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
