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
INFO_BITS = 2475
CHECK_SEED = 3001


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
# Frame-check pairs
# -----------------------------------------------------------------------------

# Error patterns that the decoder can leave in place, each failing one kind
# of check only, and the magnitude of the correct LLRs. Positions are
# (x, y, z), and an error takes the largest LLR of the wrong sign.
ERROR_PATTERNS = {
    # x rows of weight 2: syndrome index 3 ^ 5, even weight, y and z rows even
    "x_index": ([(x, y, z) for x in (3, 5) for y in (2, 9) for z in (4, 11)], 7),
    # x rows of weight 1 at x = 0: odd weight, index 0
    "x_parity": ([(0, y, z) for y in (3, 12) for z in (1, 9)], 7),
    # a weight-4 x codeword (12 ^ 13 ^ 14 ^ 15 = 0) on weak LLRs, which the
    # decoder can spread over odd y rows, the last column among them
    "y_parity": ([(x, 6, 7) for x in (12, 13, 14, 15)], 1),
}

CHECK_PAIRS = [("x_index", "y_parity"), ("y_parity", "x_parity"), ("x_parity", "x_index")]
CHECK_TRIES = 50


def failing_rows(decision):
    """x rows failing on weight, x rows failing on index only, odd y rows."""
    cube = np.asarray(decision, dtype=np.int64)
    positions = np.arange(SIZE)
    weight = cube.sum(axis=2) & 1
    index = np.bitwise_xor.reduce(cube * positions, axis=2)
    y_odd = cube.sum(axis=1) & 1
    return int(weight.sum()), int(np.count_nonzero((index != 0) & (weight == 0))), int(y_odd.sum())


def fails_as(kind, decision):
    weight, index, y_odd = failing_rows(decision)
    return {"x_index": weight == 0 and index > 0 and y_odd == 0,
            "x_parity": weight > 0 and index == 0 and y_odd == 0,
            "y_parity": weight == 0 and index == 0 and y_odd > 0}[kind]


def check_frame(kind, rng):
    """Channel LLRs of a random codeword with the kind's errors, drawn again
    until the decoder leaves exactly that kind of failure."""
    places, magnitude = ERROR_PATTERNS[kind]
    for _ in range(CHECK_TRIES):
        codeword = model.encode(rng.integers(0, 2, size=INFO_BITS))
        channel = np.where(codeword == 1, -magnitude, magnitude).astype(np.int64)
        for x, y, z in places:
            channel[z, y, x] = -8 if codeword[z, y, x] == 0 else 7
        if fails_as(kind, model.decode(channel)[0]):
            return channel
    raise SystemExit(f"no {kind} frame in {CHECK_TRIES} codewords")


def check_pairs():
    """Channel LLRs of the frame-check pairs."""
    rng = np.random.default_rng(CHECK_SEED)
    pairs = []
    for kinds in CHECK_PAIRS:
        channel = np.stack([check_frame(kind, rng) for kind in kinds])
        decision = model.decode(channel)
        for frame, kind in enumerate(kinds):
            if not fails_as(kind, decision[frame]):
                raise SystemExit(f"{kind} frame changed its failure when paired")
        pairs.append(channel)
    return pairs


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


def write_hex(path, words):
    path.write_text("".join("%08x\n" % word for word in words))


def expected_words(channel):
    """Beats with the flag, and the counts of each frame."""
    decision = model.decode(channel)
    flags = uncorrected(decision)
    flips = corrected_bits(decision, channel)
    counts = flips + [int(flag) for flag in flags]
    return drop_output_beats(decision), counts, flags, flips


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the final revision's expected beats and counts.")
    parser.add_argument("--cases", type=pathlib.Path, default=root / "tests" / "cases")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--bench", action="store_true",
                        help="write the top-level testbench's files: pairs_counts_drop.hex with four words "
                             "a pair (corrected bits of frames 0 and 1, then their flags) in place of "
                             "pairs_counts.hex, and the frame-check pairs check_*.hex")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    words_in = read_hex(arguments.cases / "pairs_in.hex")
    words_out = read_hex(arguments.cases / "pairs_out.hex")
    pairs = len(words_in) // BEATS_IN

    beat_lines = []
    count_lines = []
    frame_lines = []
    print("pair  frame  uncorrected  corrected_bits")
    for pair in range(pairs):
        channel = channel_of_beats(words_in[BEATS_IN * pair:BEATS_IN * (pair + 1)])
        beats, counts, flags, flips = expected_words(channel)

        # Clearing the flag must give the base revision's beats back.
        base = words_out[BEATS_OUT * pair:BEATS_OUT * (pair + 1)]
        if [beat & ~(1 << FLAG_BIT) for beat in beats] != base:
            raise SystemExit(f"pair {pair}: decisions differ from pairs_out.hex")

        for frame in range(2):
            print(f"{pair:<4}  {frame:<5}  {'yes' if flags[frame] else 'no':<11}  {flips[frame]}")
        beat_lines += beats
        count_lines += [sum(flips) & 0xFFFF, sum(flags)]
        frame_lines += counts

    write_hex(arguments.output / "pairs_out_drop.hex", beat_lines)
    if not arguments.bench:
        write_hex(arguments.output / "pairs_counts.hex", count_lines)
        return
    write_hex(arguments.output / "pairs_counts_drop.hex", frame_lines)

    # frame-check pairs
    check_in = []
    check_out = []
    check_counts = []
    for pair, channel in enumerate(check_pairs()):
        beats, counts, flags, flips = expected_words(channel)
        for frame in range(2):
            print(f"c{pair:<3}  {frame:<5}  {'yes' if flags[frame] else 'no':<11}  {flips[frame]}"
                  f"  ({CHECK_PAIRS[pair][frame]})")
        check_in += model.input_beats(channel)
        check_out += beats
        check_counts += counts
    write_hex(arguments.output / "check_in.hex", check_in)
    write_hex(arguments.output / "check_out_drop.hex", check_out)
    write_hex(arguments.output / "check_counts_drop.hex", check_counts)

if __name__ == "__main__":
    main()
