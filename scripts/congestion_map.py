#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route overflow drawn over the macro outlines
# ============================================================================
import argparse
import os
import re
import struct
import zlib

import numpy

from check_floorplan import CELL_LEF, PDK_REF, lef_sizes

SRAM_LEF_DIR = os.path.join(PDK_REF, "sg13g2_sram/lef")
SCALE = 0.4
DENSITY_BIN = 20.0


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    overflow = numpy.zeros((height, width))

    # Overflow by box, summed over layers and directions
    report = open(arguments.report).read()
    total = 0
    for found in re.finditer(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
        value = int(found.group(1))
        left, bottom, right, top = (float(found.group(index)) * SCALE for index in range(2, 6))
        overflow[int(bottom):int(top) + 1, int(left):int(right) + 1] += value
        total += value
    print(f"overflow {total} in {len(re.findall('congestion:', report))} boxes")

    # Standard-cell density in blue, overflow in red
    sizes = lef_sizes(CELL_LEF)
    bins = numpy.zeros((int(die[3] / DENSITY_BIN) + 1, int(die[2] / DENSITY_BIN) + 1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"- \S+ (sg13g2_\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        if found.group(1).startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_width, cell_height = sizes.get(found.group(1), (0.0, 0.0))
        bins[int(float(found.group(3)) / dbu / DENSITY_BIN), int(float(found.group(2)) / dbu / DENSITY_BIN)] += cell_width * cell_height
    density = numpy.clip(bins / DENSITY_BIN ** 2, 0.0, 1.0)
    rows = (numpy.arange(height) / SCALE / DENSITY_BIN).astype(int)
    columns = (numpy.arange(width) / SCALE / DENSITY_BIN).astype(int)
    density = density[rows][:, columns]

    pixels = numpy.full((height, width, 3), 255.0)
    pixels[..., 0] -= 150 * density
    pixels[..., 1] -= 110 * density
    peak = max(overflow.max(), 1.0)
    share = overflow / peak
    hot = share > 0
    pixels[hot] = numpy.stack([255 - 40 * share[hot], 200 * (1 - share[hot]), 200 * (1 - share[hot])], axis=-1)

    # Macro outlines in grey
    # A macro turned a quarter (E, W, FE, FW) swaps its width and height
    # The size of each macro comes from its master's LEF in the kit
    macro_sizes = {}
    for found in re.finditer(r"- \S+ (RM_IHPSG13\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        master = found.group(1)
        if master not in macro_sizes:
            macro_sizes.update(lef_sizes(os.path.join(SRAM_LEF_DIR, master + ".lef")))
        left, bottom = float(found.group(2)) / dbu * SCALE, float(found.group(3)) / dbu * SCALE
        size = macro_sizes[master][::-1] if found.group(4) in ("E", "W", "FE", "FW") else macro_sizes[master]
        right, top = left + size[0] * SCALE, bottom + size[1] * SCALE
        block = pixels[int(bottom):int(top), int(left):int(right)]
        block[(overflow[int(bottom):int(top), int(left):int(right)] == 0)] = (190, 190, 190)

    # Region outlines in green
    regions = text[text.index("\nREGIONS"):text.index("END REGIONS")] if "\nREGIONS" in text else ""
    for found in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions):
        left, bottom, right, top = (int(float(value) / dbu * SCALE) for value in found.groups())
        pixels[bottom:top, left:left + 2] = pixels[bottom:top, right - 2:right] = (0, 150, 0)
        pixels[bottom:bottom + 2, left:right] = pixels[top - 2:top, left:right] = (0, 150, 0)

    write_png(arguments.png, pixels[::-1])


if __name__ == "__main__":
    main()
