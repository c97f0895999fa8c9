#!/usr/bin/env python3
# ============================================================================
# frame_input_cells.py
# Delay cells and buffers on the frame RAMs' inputs
# ============================================================================
# Each net on a frame RAM input pin is followed back through buffers,
# inverters and delay cells to the register or gate that drives it, and the
# cells met are counted once for each pin kind.
import argparse
import collections
import re
import sys

FRAME = re.compile(r"^u_input_buffer/u_llr_ram_[01]/u_sram$")
FRAME_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
INPUTS = ("A_DIN", "A_ADDR", "A_MEN", "A_WEN", "A_REN")
PASSING = re.compile(r"^sg13g2_(buf|dlygate|inv)")


def read_def(path):
    text = open(path).read()
    for section in ("COMPONENTS", "NETS"):
        if f"\n{section}" not in text:
            sys.exit(f"frame_input_cells: {path} has no {section} section")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {found.group(1).replace("\\", ""): found.group(2)
               for found in re.finditer(r"\n\s*- (\S+) (\S+)", components)}
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        found = re.search(r"- (\S+)(.*)", entry, re.S)
        if found:
            nets.append([(inst.replace("\\", ""), pin)
                         for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2))])
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    frames = [name for name in masters if FRAME.match(name)]
    if len(frames) != 2 or any(masters[name] != FRAME_MASTER for name in frames):
        sys.exit(f"frame_input_cells: {arguments.def_file} does not hold two {FRAME_MASTER} frame RAMs")
    input_net = {}
    for connections in nets:
        for inst, pin in connections:
            if pin == "A":
                input_net[inst] = connections

    found = collections.defaultdict(set)
    for connections in nets:
        kinds = {re.sub(r"\[\d+\]$", "", pin) for inst, pin in connections if FRAME.match(inst)} & set(INPUTS)
        if not kinds:
            continue
        stack = [connections]
        seen = set()
        while stack:
            for inst, pin in stack.pop():
                if pin in ("X", "Y") and PASSING.match(masters.get(inst, "")) and inst not in seen:
                    seen.add(inst)
                    if inst in input_net:
                        stack.append(input_net[inst])
        for kind in kinds:
            found[kind] |= seen
    for kind in INPUTS:
        if kind not in found:
            sys.exit(f"frame_input_cells: no net on the frame RAMs' {kind} pins")

    lines = ["The cells between the frame RAMs' inputs and their drivers are given in",
             "the table below, from " + arguments.def_file + ".", "",
             "==========  ===========  ==========================",
             "Pins        Delay cells  Buffers, inverters, delays",
             "==========  ===========  =========================="]
    for kind in INPUTS:
        delays = sum("dlygate" in masters[inst] for inst in found[kind])
        lines.append(f"{kind:<10}  {delays:>11}  {len(found[kind]):>26}")
        print(f"frame_input_cells: {kind} {delays} delay cells, {len(found[kind])} cells")
    lines.append("==========  ===========  ==========================")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
