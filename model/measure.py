#!/usr/bin/env python3
# =============================================================================
# measure.py
# Model bit error rates on noisy frames
# =============================================================================

import argparse

import numpy as np

import sundress_model as model

POINTS_DB = (1.5, 2.0, 2.25, 2.5, 2.75, 3.0, 3.25, 3.5, 4.0)
SEED = 2000


def main():
    parser = argparse.ArgumentParser(description="Print the model's decoding results as a table.")
    parser.add_argument("--pairs", type=int, default=100, help="pairs per Eb/N0 point")
    arguments = parser.parse_args()

    rows = [("Eb/N0 (dB)", "Frames", "Channel BER", "Channel bit errors", "Residual bit errors", "Failed frames")]
    for number, ebn0_db in enumerate(POINTS_DB):
        rng = np.random.default_rng(SEED + number)
        channel_errors = 0
        residual_errors = 0
        failed = 0
        for _ in range(arguments.pairs):
            codewords = np.stack([model.encode(rng.integers(0, 2, size=2475)) for _ in range(2)])
            channel = model.quantize(model.awgn_channel(codewords, ebn0_db, rng))
            decision = model.decode(channel)
            channel_errors += int(np.count_nonzero((channel < 0) != codewords))
            errors = np.count_nonzero(decision != codewords, axis=(1, 2, 3))
            residual_errors += int(errors.sum())
            failed += int(np.count_nonzero(errors))
        frames = 2 * arguments.pairs
        rate = channel_errors / (frames * 4096)
        rows.append(("%.2f" % ebn0_db, str(frames), "%.2e" % rate, str(channel_errors), str(residual_errors), str(failed)))

    # reStructuredText simple table
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(rows[0], widths)), rule]
    lines += ["  ".join(value.rjust(width) for value, width in zip(row, widths)) for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
