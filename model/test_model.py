# =============================================================================
# test_model.py
# Self-test of the decoder reference model
# =============================================================================

import pathlib

import numpy as np

import sundress_model as model

SIZE = model.SIZE
STRONG_PAIR = 8


# -----------------------------------------------------------------------------
# Brute force over every codeword of a row
# -----------------------------------------------------------------------------

def row_words(check):
    words = np.array([[(w >> i) & 1 for i in range(SIZE)] for w in range(1 << SIZE)], dtype=np.int64)
    return words[[check(word) for word in words]]


def hamming_words():
    positions = np.arange(SIZE)
    return row_words(lambda c: c.sum() % 2 == 0 and np.bitwise_xor.reduce(c * positions) == 0)


def parity_words():
    return row_words(lambda c: c.sum() % 2 == 0)


def brute_force_extrinsic(lam, words):
    lam = np.asarray(lam, dtype=np.int64)
    hard = (lam < 0).astype(np.int64)
    cost = ((words != hard) * np.abs(lam)).sum(axis=1)
    extrinsic = []
    for i in range(SIZE):
        best_one = cost[words[:, i] == 1].min()
        best_zero = cost[words[:, i] == 0].min()
        extrinsic.append(int(best_one - best_zero - lam[i]))
    return extrinsic


def random_rows(rng, count):
    """A-priori rows over the full range, some with many small values."""
    wide = rng.integers(-22, 22, size=(count // 2, SIZE))
    narrow = rng.integers(-3, 4, size=(count - count // 2, SIZE))
    return np.vstack([wide, narrow])


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

def test_hamming_code_size():
    words = hamming_words()
    assert len(words) == 2048


def test_hamming_siso_brute_force():
    rng = np.random.default_rng(11)
    words = hamming_words()
    rows = random_rows(rng, 400)
    rows[0] = 0
    rows[1] = -22
    rows[2] = 21
    for lam in rows:
        assert model.hamming_siso(lam) == brute_force_extrinsic(lam, words), [int(v) for v in lam]


def test_parity_siso_brute_force():
    rng = np.random.default_rng(12)
    words = parity_words()
    rows = random_rows(rng, 200)
    rows[0] = 0
    rows[1, :] = 5
    rows[1, 3] = -5
    for lam in rows:
        assert model.parity_siso(lam) == brute_force_extrinsic(lam, words), [int(v) for v in lam]


def test_hamming_extrinsic_range():
    rng = np.random.default_rng(13)
    rows = random_rows(rng, 4000)
    extrinsic = model.hamming_siso_rows(rows)
    assert np.abs(extrinsic).max() <= 66


def test_scale_extrinsic():
    assert model.scale_extrinsic([0, 1, 2, 3, 4, 9, 10, 66]) == [0, 1, 2, 2, 3, 7, 7, 7]
    assert model.scale_extrinsic([-1, -3, -10, -66]) == [-1, -2, -7, -7]


def test_encoder_rows():
    rng = np.random.default_rng(14)
    for _ in range(4):
        cube = model.encode(rng.integers(0, 2, size=2475))
        assert model.row_syndromes(cube) == {"x": 0, "y": 0, "z": 0}
    info = np.zeros(2475, dtype=np.int64)
    info[0] = 1
    cube = model.encode(info)
    assert cube[0, 0, model.INFO_X[0]] == 1
    assert model.row_syndromes(cube) == {"x": 0, "y": 0, "z": 0}


def test_decoder_corrects_pattern():
    rng = np.random.default_rng(15)
    cube = model.encode(rng.integers(0, 2, size=2475))
    channel = np.where(cube == 1, -4, 4)
    saturated = np.where(cube == 1, -8, 7)
    errors = [(0, 0, 0), (3, 7, 11), (15, 15, 15), (8, 2, 5), (8, 2, 6), (1, 12, 0)]
    for z, y, x in errors:
        channel[z, y, x] = -channel[z, y, x] // 2
        saturated[z, y, x] = 7 if cube[z, y, x] else -8
    decision = model.decode(np.stack([channel, saturated]))
    assert (decision[0] == cube).all()
    assert (decision[1] == cube).all()


def test_beat_formats():
    channel = np.zeros((2, SIZE, SIZE, SIZE), dtype=np.int64)
    channel[0, 0, 0, 1] = -8
    channel[1, 0, 0, 9] = 7
    beats = model.input_beats(channel)
    assert len(beats) == 1024
    assert beats[0] == 0x80
    assert beats[512 + 1] == 0x70
    decision = np.zeros((2, SIZE, SIZE, SIZE), dtype=np.int64)
    decision[1, 15, 2, 3] = 1
    words = model.output_beats(decision)
    assert words[2 * (2 * 16 + 3) + 1] == (1 << 15) | (1 << 16) | (3 << 17) | (2 << 21)


def test_strong_pair_large_magnitudes():
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    words = [int(line, 16) for line in (cases / "pairs_in.hex").read_text().split()]
    pair = STRONG_PAIR
    nibbles = [(word >> (4 * i)) & 0xF for word in words[1024 * pair:1024 * (pair + 1)] for i in range(8)]
    channel = np.array([n - 16 if n & 8 else n for n in nibbles]).reshape(2, SIZE, SIZE, SIZE)
    trace = []
    model.decode(channel, trace)

    # rows of x passes 4, 7 and 10 whose stored extrinsics change when one
    # magnitude of 16 or more loses 16
    rows = np.zeros(SIZE, dtype=np.int64)
    for number in (4, 7, 10):
        lam = (channel + trace[number - 2]["y"] + trace[number - 2]["z"]).reshape(-1, SIZE)
        stored = model.scale_extrinsic_array(model.hamming_siso_rows(lam))
        for x in range(SIZE):
            cut = lam.copy()
            cut[:, x] -= np.sign(lam[:, x]) * 16
            changed = model.scale_extrinsic_array(model.hamming_siso_rows(cut) + cut - lam)
            rows[x] += np.count_nonzero((np.abs(lam[:, x]) >= 16) & (changed != stored).any(axis=1))
    assert rows.min() >= 10, rows
    assert rows.sum() >= 1000, rows


def test_committed_cases():
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    words = [int(line, 16) for line in (cases / "pairs_in.hex").read_text().split()]
    expected = [int(line, 16) for line in (cases / "pairs_out.hex").read_text().split()]
    assert len(words) % 1024 == 0
    assert len(expected) == len(words) // 2
    for pair in range(len(words) // 1024):
        beats = words[1024 * pair:1024 * (pair + 1)]
        nibbles = [(word >> (4 * i)) & 0xF for word in beats for i in range(8)]
        channel = np.array([n - 16 if n & 8 else n for n in nibbles]).reshape(2, SIZE, SIZE, SIZE)
        decision = model.decode(channel)
        for y in range(SIZE):
            for x in range(SIZE):
                for frame in range(2):
                    word = expected[512 * pair + 2 * (16 * y + x) + frame]
                    assert word >> 25 == 0
                    assert (word >> 16) & 1 == frame
                    assert (word >> 17) & 0xF == x
                    assert (word >> 21) & 0xF == y
                    bits = [(word >> z) & 1 for z in range(SIZE)]
                    assert bits == list(decision[frame, :, y, x]), (pair, frame, x, y)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("PASS", name)
