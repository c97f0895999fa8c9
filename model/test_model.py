# =============================================================================
# test_model.py
# Self-test of the decoder reference model
# =============================================================================

import pathlib

import numpy as np

import sundress_counter as counter
import sundress_metal as metal
import sundress_model as model

SIZE = model.SIZE
STRONG_PAIR = 8
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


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
    words = [int(line, 16) for line in (CASES / "pairs_in.hex").read_text().split()]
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
    words = [int(line, 16) for line in (CASES / "pairs_in.hex").read_text().split()]
    expected = [int(line, 16) for line in (CASES / "pairs_out.hex").read_text().split()]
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


# -----------------------------------------------------------------------------
# Ring counters per revision
# -----------------------------------------------------------------------------

def test_ident_per_revision():
    idents = [metal.RingCounters(revision).read(metal.ADDRESS_IDENT) for revision in metal.REVISIONS]
    assert idents == [0x7D01, 0x7D02, 0x7D03]


def test_base_has_no_quality_counters():
    counters = metal.RingCounters("base")
    counters.count_pair(flips=(40, 7), failed=(True, False))
    assert counters.read(metal.ADDRESS_PAIR_COUNT) == 1
    assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 0
    assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 0


def test_failed_frames_wraps_or_holds():
    final = metal.RingCounters("final")
    held = metal.RingCounters("metal")
    final.failed_frames = 0xFFFE
    held.failed_frames = 0xFFFE
    readings = []
    for _ in range(5):
        final.step(frame_failed=True)
        held.step(frame_failed=True)
        readings.append((final.read(metal.ADDRESS_FAILED_FRAMES), held.read(metal.ADDRESS_FAILED_FRAMES)))
    assert readings == [(0xFFFF, 0xFFFF), (0x0000, 0xFFFF), (0x0001, 0xFFFF),
                        (0x0002, 0xFFFF), (0x0003, 0xFFFF)]


def test_failed_frames_clear_and_reset():
    counters = metal.RingCounters("metal")
    counters.failed_frames = 0xFFFF
    counters.step(clear=True)
    assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 0
    counters.step(frame_failed=True)
    assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 1

    counters.failed_frames = 0xFFFF
    counters.step(frame_failed=True)
    assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 0xFFFF
    counters.core_reset()
    assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 0
    counters.step(frame_failed=True)
    assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 1


def test_failure_in_held_clear_cycle():
    for revision in ("final", "metal"):
        counters = metal.RingCounters(revision)
        counters.failed_frames = 0xFFFF
        counters.step(clear=True, frame_failed=True)
        assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 1, revision
        counters.step(frame_failed=True)
        assert counters.read(metal.ADDRESS_FAILED_FRAMES) == 2, revision


def test_corrected_bits_wraps_in_metal():
    for revision in ("final", "metal"):
        counters = metal.RingCounters(revision)
        counters.corrected_bits = 0xFFF8
        counters.step(flips=16)
        assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 0x0008, revision
        counters.step(clear=True, flips=5)
        assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 5, revision


def test_corrected_bits_wrap_interval():
    counters = metal.RingCounters("metal")
    counters.corrected_bits = 0x1234
    readings = []
    for _ in range(8):
        counters.count_pair(flips=(4096, 4096))
        readings.append(counters.read(metal.ADDRESS_CORRECTED_BITS))
    assert readings[-1] == 0x1234
    assert 0x1234 not in readings[:-1]

    # 8 pairs at the line rate of one pair per 6,400 cycles of 118 MHz
    assert round(8 * 6400 / 118e6 * 1e3, 2) == 0.43


def test_committed_counts_held():
    counts = []
    for name in ("pairs_counts_drop.hex", "check_counts_drop.hex"):
        counts += [int(line, 16) for line in (CASES / name).read_text().split()]
    pairs = [counts[4 * pair:4 * pair + 4] for pair in range(len(counts) // 4)]
    failures = sum(flag0 + flag1 for _, _, flag0, flag1 in pairs)
    assert failures >= 3

    final = metal.RingCounters("final")
    held = metal.RingCounters("metal")
    for counters in (final, held):
        counters.failed_frames = 0xFFFD
        for flips0, flips1, flag0, flag1 in pairs:
            counters.count_pair(flips=(flips0, flips1), failed=(bool(flag0), bool(flag1)))
    corrected = sum(flips0 + flips1 for flips0, flips1, _, _ in pairs) & 0xFFFF
    assert final.read(metal.ADDRESS_FAILED_FRAMES) == (0xFFFD + failures) & 0xFFFF
    assert held.read(metal.ADDRESS_FAILED_FRAMES) == 0xFFFF
    assert final.read(metal.ADDRESS_CORRECTED_BITS) == corrected
    assert held.read(metal.ADDRESS_CORRECTED_BITS) == corrected
    assert held.read(metal.ADDRESS_PAIR_COUNT) == len(pairs)


# -----------------------------------------------------------------------------
# Counter revision
# -----------------------------------------------------------------------------

def test_counter_ident_and_map():
    counters = counter.CounterRevision()
    assert counters.read(metal.ADDRESS_IDENT) == 0x7D04
    assert counters.read(counter.ADDRESS_CORRECTED_BITS_HI) == 0
    assert counters.read(0x13) == 0


def test_counter_carry_into_high_half():
    counters = counter.CounterRevision()
    for _ in range(4095):
        counters.step(flips=16)
    assert counters.read_count() == 0xFFF0
    counters.step(flips=16)
    assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 0x0000
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI) == 0x0001
    counters.step(flips=8)
    assert counters.read_count() == 0x0001_0008


def test_counter_holds_at_top():
    counters = counter.CounterRevision()
    counters.corrected_bits = 0xFFFF_FFF5
    counters.step(flips=10)
    assert counters.read_count() == 0xFFFF_FFFF
    counters.corrected_bits = 0xFFFF_FFF5
    counters.step(flips=16)
    assert counters.read_count() == 0xFFFF_FFFF
    for _ in range(100):
        counters.step(flips=16)
    assert counters.read_count() == 0xFFFF_FFFF
    counters.step(clear=True)
    assert counters.read_count() == 0
    counters.step(flips=3)
    assert counters.read_count() == 3


def test_counter_correction_in_clear_cycle_from_top():
    counters = counter.CounterRevision()
    counters.corrected_bits = 0xFFFF_FFFF
    counters.step(clear=True, flips=5, pair_done=True)
    assert counters.read_count() == 5
    assert counters.read(metal.ADDRESS_PAIR_COUNT) == 1
    counters.step(flips=16)
    assert counters.read_count() == 21


def test_counter_halves_from_one_copy():
    counters = counter.CounterRevision()
    counters.corrected_bits = 0x0002_FFF0
    assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 0xFFF0

    # a carry and a refresh between the two reads
    counters.step(flips=16)
    counters.refresh()
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI) == 0x0002
    assert counters.read_count() == 0x0003_0000


def test_counter_high_half_latched_by_every_request_to_0x10():
    counters = counter.CounterRevision()
    counters.corrected_bits = 0x0005_0123
    counters.refresh()
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI) == 0
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI, write=True) == 0
    assert counters.request(metal.ADDRESS_CORRECTED_BITS, write=True) == 0x0123
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI) == 0x0005

    # a write to 0x12 neither latches nor changes the count
    counters.corrected_bits = 0x0009_0020
    counters.refresh()
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI, write=True) == 0x0005
    assert counters.read_count() == 0x0009_0020


def test_counter_resets():
    counters = counter.CounterRevision()
    counters.corrected_bits = 0x0004_1230
    assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 0x1230

    # a core reset clears the count and keeps the latch and, until the next
    # refresh, the copy
    counters.core_reset()
    assert counters.request(metal.ADDRESS_CORRECTED_BITS) == 0x1230
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI) == 0x0004
    assert counters.read_count() == 0

    # a ring reset clears the latch and the copy and keeps the count
    counters.corrected_bits = 0x0004_1230
    assert counters.read(metal.ADDRESS_CORRECTED_BITS) == 0x1230
    counters.ring_reset()
    assert counters.request(counter.ADDRESS_CORRECTED_BITS_HI) == 0
    assert counters.request(metal.ADDRESS_CORRECTED_BITS) == 0
    assert counters.read_count() == 0x0004_1230


def test_counter_low_half_equals_release_1_3_below_top():
    rng = np.random.default_rng(16)
    held = counter.CounterRevision()
    wraps = metal.RingCounters("metal")
    for cycle in range(20000):
        event = {"flips": int(rng.integers(0, 17)), "pair_done": bool(rng.random() < 0.05),
                 "frame_failed": bool(rng.random() < 0.05), "clear": cycle % 7919 == 7918}
        held.step(**event)
        wraps.step(**event)
        assert held.corrected_bits & 0xFFFF == wraps.corrected_bits
        for address in (metal.ADDRESS_PAIR_COUNT, metal.ADDRESS_DROP_COUNT, metal.ADDRESS_FAILED_FRAMES):
            assert held.read(address) == wraps.read(address)


def test_committed_counts_counter():
    counts = []
    for name in ("pairs_counts_drop.hex", "check_counts_drop.hex"):
        counts += [int(line, 16) for line in (CASES / name).read_text().split()]
    pairs = [counts[4 * pair:4 * pair + 4] for pair in range(len(counts) // 4)]
    counters = counter.CounterRevision()
    for flips0, flips1, flag0, flag1 in pairs:
        counters.count_pair(flips=(flips0, flips1), failed=(bool(flag0), bool(flag1)))
    corrected = sum(flips0 + flips1 for flips0, flips1, _, _ in pairs)
    assert corrected < 0x10000
    assert counters.read_count() == corrected
    assert counters.read(metal.ADDRESS_PAIR_COUNT) == len(pairs)


def test_counter_fill_time():
    # every decision of every pair corrected, one pair per 6,400 cycles of
    # 118 MHz
    worst_rate = 8192 * 118e6 / 6400
    assert round(worst_rate / 1e6) == 151
    assert round((1 << 32) / worst_rate) == 28


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("PASS", name)
