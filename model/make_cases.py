#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Writes the decoder test pairs for the testbench
# =============================================================================

import argparse
import pathlib

import numpy as np

import sundress_model as model

SIZE = model.SIZE
INFO_BITS = 2475

# -----------------------------------------------------------------------------
# Pair list
# -----------------------------------------------------------------------------

# kind, Eb/N0 in dB or None, seed
PAIRS = [
    ("zero", None, 1001),
    ("awgn", 4.0, 1002),
    ("awgn", 3.5, 1003),
    ("awgn", 3.0, 1004),
    ("awgn", 2.0, 1005),
    ("saturated", None, 1006),
    ("erased", None, 1007),
    ("uncoded", None, 1008),
    ("strong", None, 1010),
]

SATURATED_ERRORS = 24
ERASED_FRACTION = 0.1
ERASED_ERRORS = 12
ERASED_MAGNITUDE = 3
STRONG_ERRORS = 200


# -----------------------------------------------------------------------------
# Frame makers
# -----------------------------------------------------------------------------

def random_codeword(rng):
    return model.encode(rng.integers(0, 2, size=INFO_BITS))


def flip_some(channel, count, positive, negative, rng):
    places = rng.choice(channel.size, size=count, replace=False)
    flat = channel.reshape(-1)
    flat[places] = np.where(flat[places] < 0, positive, negative)


def make_frame(kind, ebn0_db, rng):
    """Returns the sent codeword, or None for uncoded input, and the channel LLRs."""
    if kind == "zero":
        codeword = np.zeros((SIZE, SIZE, SIZE), dtype=np.uint8)
        return codeword, model.quantize(1.0 - 2.0 * codeword)

    if kind == "awgn":
        codeword = random_codeword(rng)
        return codeword, model.quantize(model.awgn_channel(codeword, ebn0_db, rng))

    if kind == "saturated":
        codeword = random_codeword(rng)
        channel = np.where(codeword == 1, -8, 7).astype(np.int64)
        flip_some(channel, SATURATED_ERRORS, 7, -8, rng)
        return codeword, channel

    # Zero LLRs make hard-decision and minimum ties, which the RTL must
    # resolve exactly as the model does.
    if kind == "erased":
        codeword = random_codeword(rng)
        channel = np.where(codeword == 1, -ERASED_MAGNITUDE, ERASED_MAGNITUDE).astype(np.int64)
        flip_some(channel, ERASED_ERRORS, ERASED_MAGNITUDE, -ERASED_MAGNITUDE, rng)
        erased = rng.random(channel.shape) < ERASED_FRACTION
        channel[erased] = 0
        return codeword, channel

    # Many strong errors give a-priori magnitudes of 16 and more in x passes
    # where they still decide a minimum.
    if kind == "strong":
        codeword = random_codeword(rng)
        channel = np.where(codeword == 1, -8, 7).astype(np.int64)
        flip_some(channel, STRONG_ERRORS, 7, -8, rng)
        return codeword, channel

    if kind == "uncoded":
        return None, rng.integers(-8, 8, size=(SIZE, SIZE, SIZE))

    raise ValueError(kind)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write decoder test pairs.")
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    input_lines = []
    output_lines = []
    table = []

    for number, (kind, ebn0_db, seed) in enumerate(PAIRS):
        rng = np.random.default_rng(seed)
        frames = [make_frame(kind, ebn0_db, rng) for _ in range(2)]
        channel = np.stack([llr for _, llr in frames])
        decision = model.decode(channel)

        input_lines += ["%08x" % word for word in model.input_beats(channel)]
        output_lines += ["%08x" % word for word in model.output_beats(decision)]

        for frame, (codeword, llr) in enumerate(frames):
            if codeword is None:
                raw, residual, result = "-", "-", "n/a"
            else:
                raw = int(np.count_nonzero((llr < 0) != codeword))
                residual = int(np.count_nonzero(decision[frame] != codeword))
                result = "yes" if residual == 0 else "no"
            snr = "-" if ebn0_db is None else "%.2f" % ebn0_db
            table.append((number, frame, kind, snr, seed, int(llr.min()), int(llr.max()), raw, residual, result))

    (arguments.output / "pairs_in.hex").write_text("\n".join(input_lines) + "\n")
    (arguments.output / "pairs_out.hex").write_text("\n".join(output_lines) + "\n")

    header = ("pair", "frame", "kind", "ebn0_db", "seed", "llr_min", "llr_max", "channel_errors", "decoded_errors", "corrected")
    rows = [header] + [tuple(str(value) for value in row) for row in table]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ["# Generated by python3 model/make_cases.py, do not edit"]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    (arguments.output / "pairs.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
