#!/usr/bin/env python3
# =============================================================================
# sundress_drop.py
# Frame check and counters of the final revision
# =============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sundress_model as model  # noqa: E402

SIZE = model.SIZE
BEATS_IN = 1024
BEATS_OUT = 512
FLAG_BIT = 25
LAST_BEAT_Y = SIZE - 1
LAST_BEAT_X = SIZE - 1


# -----------------------------------------------------------------------------
# Frame check
# -----------------------------------------------------------------------------

def uncorrected(decision):
    """Flag of each frame of [frame][z][y][x] decisions: an x row with a
    non-zero syndrome or a y row of odd weight. z rows are not checked."""
    cube = np.asarray(decision, dtype=np.int64)
    positions = np.arange(SIZE)
    x_parity = cube.sum(axis=3) & 1
    x_index = np.bitwise_xor.reduce(cube * positions, axis=3)
    y_parity = cube.sum(axis=2) & 1
    x_fail = (x_parity | x_index).reshape(cube.shape[0], -1).any(axis=1)
    y_fail = y_parity.reshape(cube.shape[0], -1).any(axis=1)
    return [bool(flag) for flag in x_fail | y_fail]


def corrected_bits(decision, channel):
    """Decisions of each frame that differ from the channel's hard decision."""
    hard = (np.asarray(channel) < 0).astype(np.int64)
    differ = np.asarray(decision, dtype=np.int64) != hard
    return [int(count) for count in differ.reshape(differ.shape[0], -1).sum(axis=1)]


def drop_output_beats(decision):
    """Output beats of a pair with the flag on each uncorrected frame's last beat."""
    beats = model.output_beats(decision)
    flags = uncorrected(decision)
    for frame, flag in enumerate(flags):
        if flag:
            beats[2 * (SIZE * LAST_BEAT_Y + LAST_BEAT_X) + frame] |= 1 << FLAG_BIT
    return beats


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def channel_of_beats(words):
    """Channel LLRs [frame][z][y][x] of a pair's 1,024 input beats."""
    words = np.asarray(words, dtype=np.int64)
    nibbles = (words[:, None] >> (4 * np.arange(8))) & 0xF
    llr = np.where(nibbles >= 8, nibbles - 16, nibbles)
    return llr.reshape(2, SIZE, SIZE, SIZE)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the final revision's expected beats and counts.")
    parser.add_argument("--cases", type=pathlib.Path, default=root / "tests" / "cases")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    words_in = read_hex(arguments.cases / "pairs_in.hex")
    words_out = read_hex(arguments.cases / "pairs_out.hex")
    pairs = len(words_in) // BEATS_IN

    beat_lines = []
    count_lines = []
    print("pair  frame  uncorrected  corrected_bits")
    for pair in range(pairs):
        channel = channel_of_beats(words_in[BEATS_IN * pair:BEATS_IN * (pair + 1)])
        decision = model.decode(channel)
        beats = drop_output_beats(decision)

        # Clearing the flag must give the base revision's beats back.
        base = words_out[BEATS_OUT * pair:BEATS_OUT * (pair + 1)]
        if [beat & ~(1 << FLAG_BIT) for beat in beats] != base:
            raise SystemExit(f"pair {pair}: decisions differ from pairs_out.hex")

        flags = uncorrected(decision)
        flips = corrected_bits(decision, channel)
        for frame in range(2):
            print(f"{pair:<4}  {frame:<5}  {'yes' if flags[frame] else 'no':<11}  {flips[frame]}")
        beat_lines += ["%08x" % beat for beat in beats]
        count_lines.append("%08x" % (sum(flips) & 0xFFFF))
        count_lines.append("%08x" % sum(flags))

    (arguments.output / "pairs_out_drop.hex").write_text("\n".join(beat_lines) + "\n")
    (arguments.output / "pairs_counts.hex").write_text("\n".join(count_lines) + "\n")


if __name__ == "__main__":
    main()
