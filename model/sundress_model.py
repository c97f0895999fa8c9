# =============================================================================
# sundress_model.py
# Bit-exact reference model of the product-code decoder
# =============================================================================

import numpy as np

SIZE = 16
PASSES = 12
AXES = "xyz"
CODE_RATE = 2475 / 4096

HAMMING_PARITY_X = (0, 1, 2, 4, 8)
INFO_X = tuple(x for x in range(SIZE) if x not in HAMMING_PARITY_X)

# -----------------------------------------------------------------------------
# Section patterns of the Hamming trellis
# -----------------------------------------------------------------------------

# Bit k of a pattern is position 4s + k of section s, so its local index
# x[1:0] is k.
PATTERN_BITS = np.array([[(p >> k) & 1 for k in range(4)] for p in range(16)], dtype=np.int64)
PATTERN_PARITY = PATTERN_BITS.sum(axis=1) & 1
PATTERN_INDEX_XOR = np.array(
    [np.bitwise_xor.reduce([k for k in range(4) if (p >> k) & 1] or [0]) for p in range(16)]
)

# Inside one trellis section a metric never reaches this, and it stays
# far inside int64 after a few additions.
UNREACHABLE = 1 << 20


# -----------------------------------------------------------------------------
# Hamming SISO
# -----------------------------------------------------------------------------

def hamming_siso_rows(lam):
    """Raw extrinsics of many x rows by min-sum on the 8-state trellis."""
    lam = np.asarray(lam, dtype=np.int64).reshape(-1, SIZE)
    rows = lam.shape[0]
    hard = (lam < 0).astype(np.int64)
    magnitude = np.abs(lam)

    # pattern costs per section
    section_magnitude = magnitude.reshape(rows, 4, 4)
    section_hard = hard.reshape(rows, 4, 4)
    base = (section_magnitude * section_hard).sum(axis=2)
    weight = section_magnitude * (1 - 2 * section_hard)
    pattern_cost = base[:, :, None] + weight @ PATTERN_BITS.T

    # branch class metrics, the cheaper of two complementary patterns
    class_metric = np.full((rows, 4, 2, 4), UNREACHABLE, dtype=np.int64)
    for p in range(16):
        q = PATTERN_PARITY[p]
        l = PATTERN_INDEX_XOR[p]
        class_metric[:, :, q, l] = np.minimum(class_metric[:, :, q, l], pattern_cost[:, :, p])

    # forward metrics
    alpha = np.full((rows, 5, 2, 4), UNREACHABLE, dtype=np.int64)
    alpha[:, 0, :, 0] = 0
    for s in range(4):
        for state in range(4):
            for l in range(4):
                candidate = alpha[:, s, :, state] + class_metric[:, s, :, l]
                alpha[:, s + 1, :, state ^ l] = np.minimum(alpha[:, s + 1, :, state ^ l], candidate)

    # backward metrics
    beta = np.full((rows, 5, 2, 4), UNREACHABLE, dtype=np.int64)
    beta[:, 4, :, 0] = 0
    for s in range(3, -1, -1):
        for state in range(4):
            for l in range(4):
                candidate = beta[:, s + 1, :, state ^ l] + class_metric[:, s, :, l]
                beta[:, s, :, state] = np.minimum(beta[:, s, :, state], candidate)

    # per-bit minimum for each bit value
    best = np.full((rows, SIZE, 2), UNREACHABLE, dtype=np.int64)
    for s in range(4):
        for p in range(16):
            q = PATTERN_PARITY[p]
            l = PATTERN_INDEX_XOR[p]
            through = np.full(rows, UNREACHABLE, dtype=np.int64)
            for state in range(4):
                through = np.minimum(through, alpha[:, s, q, state] + beta[:, s + 1, q, state ^ l])
            total = through + pattern_cost[:, s, p]
            for k in range(4):
                v = PATTERN_BITS[p, k]
                best[:, 4 * s + k, v] = np.minimum(best[:, 4 * s + k, v], total)

    return best[:, :, 1] - best[:, :, 0] - lam


def hamming_siso(lam):
    """Raw extrinsics e(0..15) of one x row."""
    return [int(e) for e in hamming_siso_rows(lam)[0]]


# -----------------------------------------------------------------------------
# Parity SISO
# -----------------------------------------------------------------------------

def parity_siso_rows(lam):
    """Raw extrinsics of many y or z rows by min-sum."""
    lam = np.asarray(lam, dtype=np.int64).reshape(-1, SIZE)
    hard = (lam < 0).astype(np.int64)
    magnitude = np.abs(lam)

    # two smallest magnitudes and the place of the smallest
    order = np.argsort(magnitude, axis=1, kind="stable")
    first = np.take_along_axis(magnitude, order[:, :1], axis=1)
    second = np.take_along_axis(magnitude, order[:, 1:2], axis=1)
    is_first = np.zeros_like(magnitude, dtype=bool)
    np.put_along_axis(is_first, order[:, :1], True, axis=1)
    others_min = np.where(is_first, second, first)

    # sign from the parity of the other hard decisions
    others_parity = (hard.sum(axis=1, keepdims=True) - hard) & 1
    return np.where(others_parity == 1, -others_min, others_min)


def parity_siso(lam):
    """Raw extrinsics e(0..15) of one y or z row."""
    return [int(e) for e in parity_siso_rows(lam)[0]]


# -----------------------------------------------------------------------------
# Extrinsic update
# -----------------------------------------------------------------------------

def scale_extrinsic_array(e):
    e = np.asarray(e, dtype=np.int64)
    magnitude = np.minimum(7, (3 * np.abs(e) + 2) >> 2)
    return np.where(e < 0, -magnitude, magnitude)


def scale_extrinsic(e):
    """Stored extrinsics: 3/4 of the raw value, magnitude rounded, within -7..+7."""
    return [int(v) for v in scale_extrinsic_array(e)]


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

def encode(info):
    """Codeword cube [z][y][x] of 2475 information bits in raster order."""
    info = np.asarray(info, dtype=np.uint8).reshape(SIZE - 1, SIZE - 1, len(INFO_X))
    cube = np.zeros((SIZE, SIZE, SIZE), dtype=np.uint8)
    cube[:SIZE - 1, :SIZE - 1, list(INFO_X)] = info

    # x rows, extended Hamming
    index_xor = np.zeros((SIZE - 1, SIZE - 1), dtype=np.int64)
    for x in INFO_X:
        index_xor ^= cube[:SIZE - 1, :SIZE - 1, x] * x
    for bit in range(4):
        cube[:SIZE - 1, :SIZE - 1, 1 << bit] = (index_xor >> bit) & 1
    cube[:SIZE - 1, :SIZE - 1, 0] = cube[:SIZE - 1, :SIZE - 1, 1:].sum(axis=2) & 1

    # y and z rows, single parity
    cube[:SIZE - 1, SIZE - 1, :] = cube[:SIZE - 1, :SIZE - 1, :].sum(axis=1) & 1
    cube[SIZE - 1, :, :] = cube[:SIZE - 1, :, :].sum(axis=0) & 1
    return cube


def row_syndromes(cube):
    """Failing rows of a bit cube as a count per axis."""
    cube = np.asarray(cube, dtype=np.int64)
    positions = np.arange(SIZE)
    x_weight = cube.sum(axis=2) & 1
    x_index = np.bitwise_xor.reduce(cube * positions, axis=2)
    return {
        "x": int(np.count_nonzero(x_weight | x_index)),
        "y": int(np.count_nonzero(cube.sum(axis=1) & 1)),
        "z": int(np.count_nonzero(cube.sum(axis=0) & 1)),
    }


# -----------------------------------------------------------------------------
# Channel and quantizer
# -----------------------------------------------------------------------------

QUANTIZER_GAIN = 4


def awgn_channel(cube, ebn0_db, rng):
    """BPSK (bit 0 sent as +1) with white noise at Eb/N0 in dB."""
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    sigma = np.sqrt(1.0 / (2.0 * CODE_RATE * ebn0))
    signal = 1.0 - 2.0 * np.asarray(cube, dtype=np.float64)
    return signal + sigma * rng.standard_normal(signal.shape)


def quantize(received):
    """4-bit channel LLR: amplitude times 4, rounded half up, clipped to -8..+7."""
    scaled = np.floor(QUANTIZER_GAIN * np.asarray(received, dtype=np.float64) + 0.5)
    return np.clip(scaled, -8, 7).astype(np.int64)


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

def _along(cube, axis):
    """Rows of a [frame][z][y][x] array along one axis as an (n, 16) view."""
    moved = np.moveaxis(cube, 3 - AXES.index(axis), -1)
    return moved.reshape(-1, SIZE), moved.shape


def _back(rows, shape, axis):
    return np.moveaxis(rows.reshape(shape), -1, 3 - AXES.index(axis))


def decode(channel, trace=None):
    """Hard decisions [frame][z][y][x] of a pair of channel LLR cubes.

    When trace is a list, the stored extrinsics after each of passes 1 to 11
    are appended to it as a dict of x, y and z arrays.
    """
    channel = np.asarray(channel, dtype=np.int64).reshape(-1, SIZE, SIZE, SIZE)
    extrinsic = {axis: np.zeros_like(channel) for axis in AXES}

    for number in range(1, PASSES + 1):
        axis = AXES[(number - 1) % 3]
        others = [other for other in AXES if other != axis]
        lam = channel + extrinsic[others[0]] + extrinsic[others[1]]

        rows, shape = _along(lam, axis)
        if axis == "x":
            raw = hamming_siso_rows(rows)
        else:
            raw = parity_siso_rows(rows)
        raw = _back(raw, shape, axis)

        if number == PASSES:
            return (lam + raw < 0).astype(np.uint8)

        extrinsic[axis] = scale_extrinsic_array(raw)
        if trace is not None:
            trace.append({key: value.copy() for key, value in extrinsic.items()})


# -----------------------------------------------------------------------------
# Beat formats
# -----------------------------------------------------------------------------

def input_beats(channel):
    """Input beats of a pair, frame 0 beats 0..511 then frame 1."""
    nibbles = np.asarray(channel, dtype=np.int64).reshape(-1, 8) & 0xF
    shifts = 4 * np.arange(8, dtype=np.int64)
    return [int(word) for word in (nibbles << shifts).sum(axis=1)]


def output_beats(decision):
    """Output beats of a pair in row order, frame 0 then frame 1 for each row."""
    decision = np.asarray(decision, dtype=np.int64)
    weights = 1 << np.arange(SIZE, dtype=np.int64)
    beats = []
    for y in range(SIZE):
        for x in range(SIZE):
            for frame in range(2):
                bits = int((decision[frame, :, y, x] * weights).sum())
                beats.append(bits | (frame << 16) | (x << 17) | (y << 21))
    return beats
