#!/usr/bin/env python3
# =============================================================================
# siso_vectors.py
# Row vectors for the component SISO unit test
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import sundress_model as model  # noqa: E402

SIZE = 16

# Line layout, most significant field first, one hex number per row:
# kind 4, gap 8, tag 16, channel 64, extrinsic a 64, extrinsic b 64,
# expected extrinsic 128, expected a-priori 96. A last line of kind F ends
# the list.
FIELDS = (("kind", 4), ("gap", 8), ("tag", 16), ("channel", 64), ("extrinsic_a", 64),
          ("extrinsic_b", 64), ("expected_extrinsic", 128), ("expected_apriori", 96))


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


# -----------------------------------------------------------------------------
# Corner rows
# -----------------------------------------------------------------------------

def corner_rows(rng):
    zero = [0] * SIZE
    rows = [
        (zero, zero, zero),
        ([-8] * SIZE, zero, zero),
        ([-8] * SIZE, [-7] * SIZE, [-7] * SIZE),
        ([7] * SIZE, [7] * SIZE, [7] * SIZE),
        ([-8] * SIZE, [-8] * SIZE, [-8] * SIZE),
        ([7, -8] * 8, [7, -7] * 8, [7, -7] * 8),
        ([-8, 7] * 8, [-7, 7] * 8, [-7, 7] * 8),
    ]

    # equal magnitudes with mixed signs
    for magnitude in (1, 5, 7):
        for _ in range(4):
            rows.append(([rng.choice((-magnitude, magnitude)) for _ in range(SIZE)], zero, zero))

    # two or more equal minima
    for _ in range(8):
        channel = [rng.choice((-1, 1)) * rng.randint(3, 7) for _ in range(SIZE)]
        for place in rng.sample(range(SIZE), rng.randint(2, 4)):
            channel[place] = rng.choice((-2, 2))
        rows.append((channel, zero, zero))

    # one or two zero LLRs
    for count in (1, 1, 2, 2, 3):
        channel = [rng.choice((-1, 1)) * rng.randint(1, 7) for _ in range(SIZE)]
        for place in rng.sample(range(SIZE), count):
            channel[place] = 0
        rows.append((channel, zero, zero))

    # a single flipped position at full scale
    for place in range(SIZE):
        channel = [7] * SIZE
        channel[place] = -8
        rows.append((channel, [7] * SIZE, [7] * SIZE))
    return rows


# -----------------------------------------------------------------------------
# Random rows
# -----------------------------------------------------------------------------

def random_row(rng):
    span = rng.choice((1, 2, 3, 7, 7, 7))
    channel = [rng.randint(-8, 7) if span == 7 else rng.randint(-span, span) for _ in range(SIZE)]
    extrinsic_a = [rng.randint(-span, span) for _ in range(SIZE)]
    extrinsic_b = [rng.randint(-span, span) for _ in range(SIZE)]
    return channel, extrinsic_a, extrinsic_b


def expected(kind, channel, extrinsic_a, extrinsic_b):
    apriori = [c + a + b for c, a, b in zip(channel, extrinsic_a, extrinsic_b)]
    if kind == 1:
        extrinsic = model.hamming_siso(apriori)
    else:
        extrinsic = model.parity_siso(apriori)
    return extrinsic, apriori


# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------

def schedule(rng, random_count):
    # Corner rows go first in both kinds, with a parity row followed at once
    # by a Hamming row at every kind change.
    corners = corner_rows(rng)
    rows = []
    for channel, extrinsic_a, extrinsic_b in corners:
        rows.append((0, 0, channel, extrinsic_a, extrinsic_b))
        rows.append((1, 0, channel, extrinsic_a, extrinsic_b))

    # Random runs of either kind, mostly back to back, some after idle cycles
    # that let a path's clock stop.
    remaining = random_count
    while remaining > 0:
        kind = rng.randint(0, 1)
        length = min(remaining, rng.choice((1, 1, 2, 3, 8, 20)))
        for index in range(length):
            gap = 0
            if index == 0 or rng.random() < 0.05:
                gap = rng.choice((0, 0, 0, 1, 2, 5, 12))
            rows.append((kind, gap, *random_row(rng)))
        remaining -= length
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/siso/siso_vectors.hex")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for number, (kind, gap, channel, extrinsic_a, extrinsic_b) in enumerate(schedule(rng, args.rows)):
        extrinsic, apriori = expected(kind, channel, extrinsic_a, extrinsic_b)
        values = {
            "kind": kind,
            "gap": gap,
            "tag": number & 0xFFFF,
            "channel": pack(channel, 4),
            "extrinsic_a": pack(extrinsic_a, 4),
            "extrinsic_b": pack(extrinsic_b, 4),
            "expected_extrinsic": pack(extrinsic, 8),
            "expected_apriori": pack(apriori, 6),
        }
        word = 0
        for name, width in FIELDS:
            word = (word << width) | values[name]
        lines.append(f"{word:0111x}")
    lines.append("f" + "0" * 110)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} rows written to {out}")


if __name__ == "__main__":
    main()
