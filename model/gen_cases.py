#!/usr/bin/env python3
# Test case generator

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spgemm_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

POS_INF = 0x7F80
NEG_INF = 0xFF80
QUIET_NAN = 0x7FC0
NEGATIVE_NAN = 0xFF81
POS_ZERO = 0x0000
NEG_ZERO = 0x8000
SUBNORMAL = 0x0001
NEG_SUBNORMAL = 0x8040
BF16_MAX = 0x7F7F


# Values

def bf16(number):
    bits = struct.unpack("<I", struct.pack("<f", number))[0]
    if bits & 0xFFFF:
        raise ValueError("%r is not a BF16 value" % number)
    return bits >> 16


def random_normal(rng, spread=8):
    exponent = 127 + rng.randint(-spread, spread)
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def random_tile(rng, density, spread=8, at_least_one=True):
    while True:
        tile = model.empty_tile()
        for index in range(model.TILE * model.TILE):
            if rng.random() < density:
                tile[index] = random_normal(rng, spread)
        if not at_least_one or any(value is not None for value in tile):
            return tile


def dense_tile(rng, spread=8):
    return [random_normal(rng, spread) for _ in range(model.TILE * model.TILE)]


def tile_from(entries):
    tile = model.empty_tile()
    for (row, column), value in entries.items():
        tile[row * model.TILE + column] = value
    return tile


def random_bitmap(rng, probability, tiles=64):
    return [k for k in range(tiles) if rng.random() < probability]


def mark_restart(beats):
    beats[0].user = 1
    return beats


# Workload

def case_workload(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []
    rows = 5
    columns = 8
    for i in range(rows):
        a_tiles = {k: random_tile(rng, 0.10) for k in random_bitmap(rng, 0.40)}
        a_beats += model.build_a_packet(i, columns, a_tiles)
        for j in range(columns):
            b_tiles = {k: random_tile(rng, 0.10) for k in random_bitmap(rng, 0.40)}
            b_beats += model.build_b_packet(i * columns + j, b_tiles)
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Dense tiles

def case_dense(seed):
    rng = random.Random(seed)
    a_tiles = {k: dense_tile(rng) for k in (0, 5, 9)}
    a_beats = mark_restart(model.build_a_packet(2, 2, a_tiles))
    b_beats = mark_restart(model.build_b_packet(0, {k: dense_tile(rng) for k in (0, 5)}))
    b_beats += model.build_b_packet(1, {k: dense_tile(rng) for k in (5, 9, 12)})
    return a_beats, b_beats


# Empty work

def case_empty(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []

    # Row 0: no common k, an empty B occupancy, an empty A occupancy, one normal pair
    a_tiles = {1: random_tile(rng, 0.2), 2: random_tile(rng, 0.2), 6: model.empty_tile()}
    a_beats += model.build_a_packet(0, 4, a_tiles)
    b_beats += model.build_b_packet(10, {3: random_tile(rng, 0.2), 4: random_tile(rng, 0.2)})
    b_beats += model.build_b_packet(11, {2: model.empty_tile(), 5: random_tile(rng, 0.2)})
    b_beats += model.build_b_packet(12, {6: random_tile(rng, 0.3)})
    b_beats += model.build_b_packet(13, {1: random_tile(rng, 0.2), 2: random_tile(rng, 0.2)})

    # Rows 1 and 2: J = 0, with and without tiles
    a_beats += model.build_a_packet(1, 0, {0: random_tile(rng, 0.2), 40: random_tile(rng, 0.2)})
    a_beats += model.build_a_packet(2, 0, {})

    # Row 3: empty tile bitmap against two columns
    a_beats += model.build_a_packet(3, 2, {})
    b_beats += model.build_b_packet(30, {0: random_tile(rng, 0.2)})
    b_beats += model.build_b_packet(31, {})

    # Row 4: the last pair has no common k and the last column is header only
    a_beats += model.build_a_packet(4, 2, {63: random_tile(rng, 0.2)})
    b_beats += model.build_b_packet(40, {63: random_tile(rng, 0.2)})
    b_beats += model.build_b_packet(41, {})

    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Special values

def case_fp_special(seed):
    rng = random.Random(seed)
    big = bf16(2.0 ** 100)
    tiny = bf16(2.0 ** -70)
    one = bf16(1.0)

    # A tile k = 0, one scenario per row
    a_entries = {
        (0, 0): POS_INF,
        (1, 1): QUIET_NAN,
        (2, 2): big, (2, 3): big | 0x8000,
        (3, 4): tiny, (3, 5): tiny | 0x8000,
        (4, 6): SUBNORMAL, (4, 7): one,
        (5, 8): bf16(1.5), (5, 9): bf16(-1.5),
        (6, 10): bf16(1.5 * 2.0 ** -63), (6, 11): bf16(-(2.0 ** -62)), (6, 12): NEG_ZERO,
        (7, 13): BF16_MAX, (7, 14): BF16_MAX,
        (9, 15): NEGATIVE_NAN,
        (10, 0): POS_ZERO, (10, 9): NEG_INF,
    }
    b_entries = {}

    # Infinity against every kind of B element
    row_zero = [None, None, None, None, one, bf16(-2.0), POS_ZERO, NEG_ZERO, SUBNORMAL, QUIET_NAN,
                POS_INF, NEG_INF, bf16(3.0), bf16(-0.5), None, bf16(2.0 ** -100)]
    for column, value in enumerate(row_zero):
        if value is not None:
            b_entries[(0, column)] = value

    # NaN row
    for column in range(0, 16, 3):
        b_entries[(1, column)] = random_normal(rng)

    # Product overflow and infinity cancellation
    for column, value in enumerate([big, big | 0x8000, bf16(2.0 ** -100), bf16(2.0 ** 27), bf16(2.0 ** 28)]):
        b_entries[(2, column)] = value
    for column, value in enumerate([big, one, bf16(2.0 ** -100)]):
        b_entries[(3, column)] = value

    # Product underflow to signed zeros
    for column in range(16):
        b_entries[(4, column)] = tiny if column < 8 else tiny | 0x8000
        b_entries[(5, column)] = tiny

    # Subnormal inputs flushed
    for column in range(16):
        b_entries[(6, column)] = big
        b_entries[(7, column)] = [SUBNORMAL, NEG_SUBNORMAL, bf16(3.0), None][column % 4] or POS_ZERO
    b_entries[(7, 3)] = bf16(3.0)

    # Exact cancellation to +0
    for column in range(15):
        value = random_normal(rng)
        b_entries[(8, column)] = value
        b_entries[(9, column)] = value

    # Sum below 2**-126 flushed with its sign, then -0 kept by (-0) + (-0)
    for column in range(16):
        b_entries[(10, column)] = bf16(2.0 ** -63)
        b_entries[(11, column)] = bf16(2.0 ** -63) if column < 8 else bf16(2.0 ** -64)
        if column % 3 == 0:
            b_entries[(12, column)] = one
        elif column % 3 == 1:
            b_entries[(12, column)] = bf16(-1.0)

    # Sum overflow
    for column in range(16):
        b_entries[(13, column)] = one
        b_entries[(14, column)] = [one, bf16(-1.0), bf16(2.0 ** -8), bf16(0.5)][column % 4]

    # NaN forms and zero times infinity
    for column in range(16):
        b_entries[(15, column)] = random_normal(rng)

    # A tile k = 1: ties in the sum, rounded to even
    tie_a = {(8, 0): one, (8, 1): bf16(2.0 ** -12), (8, 2): bf16(2.0 ** -12)}
    for row in range(11, 16):
        tie_a[(row, rng.randrange(16))] = random_normal(rng, 30)
    tie_b = {}
    for column in range(16):
        tie_b[(0, column)] = one
    for column, value in enumerate([2.0 ** -11, None, None, -(2.0 ** -12), -(2.0 ** -13), 1.5 * 2.0 ** -12]):
        if value is not None:
            tie_b[(1, column)] = bf16(value)
    for column, value in enumerate([2.0 ** -12, 2.0 ** -12, (1 + 2.0 ** -6) * 2.0 ** -12]):
        tie_b[(2, column)] = bf16(value)
    for row in range(3, 16):
        for column in range(16):
            if rng.random() < 0.3:
                tie_b[(row, column)] = random_normal(rng, 30)

    a_tiles = {0: tile_from(a_entries), 1: tile_from(tie_a)}
    a_beats = mark_restart(model.build_a_packet(7, 2, a_tiles))
    b_beats = mark_restart(model.build_b_packet(0, {0: tile_from(b_entries), 1: tile_from(tie_b)}))

    # Second column: special values scattered among normal ones
    pool = [POS_INF, NEG_INF, QUIET_NAN, POS_ZERO, NEG_ZERO, SUBNORMAL, NEG_SUBNORMAL, big, tiny, BF16_MAX]
    scattered = {}
    for k in (0, 1):
        tile = model.empty_tile()
        for index in range(model.TILE * model.TILE):
            if rng.random() < 0.4:
                tile[index] = rng.choice(pool) if rng.random() < 0.1 else random_normal(rng, 20)
        scattered[k] = tile
    b_beats += model.build_b_packet(1, scattered)
    return a_beats, b_beats


# Accumulator revisits

def case_revisit(seed):
    rng = random.Random(seed)

    def pattern_tile(positions):
        return tile_from({position: random_normal(rng, 24) for position in positions})

    # Same-row nonzeros back to back, and pairs that end and start in one row
    first_row = {
        1: [(0, kk) for kk in range(16)] + [(14, 3), (15, 9)],
        2: [(14, 4), (15, 1), (15, 2)],
        3: [(15, 0), (13, 5), (14, 6), (15, 7)],
        4: [(13, 8)] + [(row, row) for row in range(16)],
        5: [(15, 3), (15, 4)],
        6: [(0, 0), (15, 15)],
        7: [(14, 2), (15, 0), (15, 1)],
        8: [(14, 7)],
        9: [(15, 5), (14, 9)],
    }
    second_row = {
        0: [(row, kk) for row in (3, 4) for kk in range(0, 16, 2)],
        2: [(4, 1), (3, 3), (4, 5)],
        3: [(4, 6)] + [(3, kk) for kk in range(8)],
        5: [(3, 9), (4, 10), (3, 11), (4, 12)],
    }
    a_beats = model.build_a_packet(0, 3, {k: pattern_tile(p) for k, p in first_row.items()})
    a_beats += model.build_a_packet(1, 2, {k: pattern_tile(p) for k, p in second_row.items()})
    a_beats += model.build_a_packet(2, 1, {k: pattern_tile([(row, row ^ 1) for row in range(16)])
                                           for k in (10, 11)})

    b_beats = []
    for j, ks in enumerate([list(range(1, 10)), [1, 3, 5, 7, 9], [2, 4, 6, 8]]):
        b_beats += model.build_b_packet(j, {k: dense_tile(rng, 24) for k in ks})
    b_beats += model.build_b_packet(3, {k: dense_tile(rng, 24) for k in (0, 2, 3, 5)})
    b_beats += model.build_b_packet(4, {k: random_tile(rng, 0.5, 24) for k in (2, 3)})
    b_beats += model.build_b_packet(5, {k: dense_tile(rng, 24) for k in (10, 11)})
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Dense B and C slot reuse

def case_slot_reuse(seed):
    rng = random.Random(seed)
    a_tiles = {k: random_tile(rng, 0.012) for k in range(24)}
    a_beats = model.build_a_packet(0, 10, a_tiles)
    b_beats = []

    # Column 0 matches 20 tiles, so the 16 dense B slots wrap
    b_beats += model.build_b_packet(0, {k: random_tile(rng, 0.5) for k in range(2, 22)})
    for j in range(1, 10):
        b_beats += model.build_b_packet(j, {k: random_tile(rng, 0.3) for k in random_bitmap(rng, 0.35, 24)})

    # A second row takes C slots after the first row has used all eight
    a_beats += model.build_a_packet(1, 3, {k: random_tile(rng, 0.05) for k in (0, 1, 30)})
    for j in range(10, 13):
        b_beats += model.build_b_packet(j, {k: random_tile(rng, 0.6) for k in (0, 1, 30)})
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# A value capacity

def tile_with_count(rng, count):
    tile = model.empty_tile()
    for index in rng.sample(range(model.TILE * model.TILE), count):
        tile[index] = random_normal(rng)
    return tile


def case_capacity(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []

    # Row 0 needs exactly 256 value lines and fits
    a_beats += model.build_a_packet(0, 1, {k: tile_with_count(rng, 241 + k) for k in range(16)})
    b_beats += model.build_b_packet(0, {15: random_tile(rng, 0.3), 20: random_tile(rng, 0.3)})

    # Row 1 needs 258 lines, so tiles 16 and 17 are dropped
    row = {k: tile_with_count(rng, 241) for k in range(16)}
    row[16] = tile_with_count(rng, 5)
    row[17] = tile_with_count(rng, 3)
    a_beats += model.build_a_packet(1, 2, row)
    b_beats += model.build_b_packet(1, {k: random_tile(rng, 0.3) for k in (16, 17, 20)})
    b_beats += model.build_b_packet(2, {k: random_tile(rng, 0.3) for k in (3, 17)})

    # Row 2 is normal again
    a_beats += model.build_a_packet(2, 1, {k: random_tile(rng, 0.1) for k in (4, 16)})
    b_beats += model.build_b_packet(3, {k: random_tile(rng, 0.3) for k in (4, 16)})
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Malformed packets

def case_malformed(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []

    def a_row(i, columns, ks, density=0.12):
        return model.build_a_packet(i, columns, {k: random_tile(rng, density) for k in ks})

    def b_column(j, ks, density=0.3):
        return model.build_b_packet(j, {k: random_tile(rng, density) for k in ks})

    # A row with tlast on the first value beat of its second tile
    tiles = {k: random_tile(rng, 0.12) for k in (2, 5, 9)}
    first_tile = 1 + model.value_lines(len(model.tile_nonzeros(tiles[2])))
    a_beats += model.cut_packet(model.build_a_packet(0, 2, tiles), 1 + first_tile + 2)
    b_beats += b_column(0, (2, 5, 9))
    b_beats += b_column(1, (5,))

    # A row without tlast, two extra beats end with tlast
    a_beats += model.drop_last(a_row(1, 1, (0, 3)), [rng.getrandbits(256), rng.getrandbits(256)])
    b_beats += b_column(2, (0, 3))

    # B column with tlast inside a matching tile
    a_beats += a_row(2, 3, (1, 4, 6))
    b_beats += model.cut_packet(b_column(3, (1, 4, 6), 0.5), 6)

    # B column without tlast, one extra beat with tlast
    b_beats += model.drop_last(b_column(4, (1, 6)), [rng.getrandbits(256)])

    # B header with tlast though its bitmap is not empty
    b_beats += model.cut_packet(b_column(5, (4, 6)), 1)

    # A row whose header carries tlast
    a_beats += model.cut_packet(a_row(3, 1, (8, 9)), 1)
    b_beats += b_column(6, (8, 9))

    # Clean row afterwards
    a_beats += a_row(4, 1, (0, 1))
    b_beats += b_column(7, (0, 1))
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Restart marker

def case_restart(seed):
    rng = random.Random(seed)
    a_beats = [model.Beat(rng.getrandbits(256)) for _ in range(3)]
    a_beats[1].last = 1
    b_beats = [model.Beat(rng.getrandbits(256), last=1), model.Beat(rng.getrandbits(256))]

    # First packets after power-up carry the marker, a later one is ignored
    a_beats += mark_restart(model.build_a_packet(0, 2, {k: random_tile(rng, 0.15) for k in (1, 2)}))
    a_beats += mark_restart(model.build_a_packet(1, 1, {k: random_tile(rng, 0.15) for k in (2, 3)}))
    b_beats += mark_restart(model.build_b_packet(0, {k: random_tile(rng, 0.3) for k in (1, 2)}))
    b_beats += mark_restart(model.build_b_packet(1, {k: random_tile(rng, 0.3) for k in (2,)}))
    b_beats += model.build_b_packet(2, {k: random_tile(rng, 0.3) for k in (2, 3)})
    return a_beats, b_beats


# Sums of chosen addends

def addend_tiles(grid, scales):
    """Turn a 16 x 16 grid of addend lists into A and B tiles.

    Each A tile is diagonal, so C[r][c] takes addend t from B tile t in k order.
    The diagonal of tile t is 2**scales[t] and the B value is scaled down to match.
    """
    a_tiles = {}
    b_tiles = {}
    for k, scale in enumerate(scales):
        a_tiles[k] = tile_from({(row, row): bf16(2.0 ** scale) for row in range(model.TILE)})
        entries = {}
        for row in range(model.TILE):
            for column in range(model.TILE):
                addends = grid[row][column]
                if k < len(addends) and addends[k] is not None:
                    entries[(row, column)] = bf16(addends[k] / 2.0 ** scale)
        b_tiles[k] = tile_from(entries)
    return a_tiles, b_tiles


def split_significand(significand, exponent):
    """Split a 24-bit significand with weight 2**exponent on its top bit into three BF16 addends."""
    parts = [significand >> 16, (significand >> 8) & 0xFF, significand & 0xFF]
    return [part * 2.0 ** (exponent - 7 - 8 * n) if part else None for n, part in enumerate(parts)]


# Alignment of far smaller addends

ALIGN_LARGE = [1 << 23, (1 << 24) - 1, (1 << 23) | 1, (1 << 23) | 2]


def align_scenarios():
    scenarios = []
    for distance in range(23, 32):
        for opposite in (False, True):
            for large in ALIGN_LARGE:
                for exact in (True, False):
                    scenarios.append((distance, opposite, large, exact))
    return scenarios


def case_fp_align(seed):
    rng = random.Random(seed)
    scenarios = align_scenarios()
    columns = len(scenarios) // model.TILE
    a_beats = []
    b_beats = []

    # Every column meets every scenario once over the C tiles of the row
    for j in range(columns):
        grid = [[None] * model.TILE for _ in range(model.TILE)]
        for row in range(model.TILE):
            for column in range(model.TILE):
                distance, opposite, large, exact = scenarios[j * model.TILE + (row + column) % model.TILE]
                exponent = rng.randint(-20, 20)
                sign = -1.0 if rng.getrandbits(1) else 1.0
                small = 128 if exact else rng.randint(129, 255)
                small_value = small * 2.0 ** (exponent - distance - 7)
                addends = [sign * part if part else None for part in split_significand(large, exponent)]
                addends.append(-sign * small_value if opposite else sign * small_value)
                grid[row][column] = addends
        a_tiles, b_tiles = addend_tiles(grid, [0, 3, -5, 2])
        if j == 0:
            a_beats += model.build_a_packet(0, columns, a_tiles)
        b_beats += model.build_b_packet(j, b_tiles)
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Cancellation near the bottom of the exponent range
# A sum that loses two leading bits or more is normalized exactly, and is flushed to a signed zero when its exponent
# falls below 2**-126. Each scenario ends in one such cancellation, with the exact result at a chosen biased exponent
# from -1 to 34, so that results just below, at and above the flush threshold leave the engine, up to the binade of
# 2**-93. The addends are given relative to a result of 1: two addends that cancel by 2 to 8 bits, or three,
# where the first two build a sum of up to 24 bits and the third takes its top off and leaves up to 21 leading zeros.
# A pair takes the last two k tiles, so that its cancellation is the last add of the element; a sum with the
# exponent field 0 and a fraction that is not flushed is then not hidden by the addition of a zero product.

CANCEL_PAIRS = [
    [1.25, -1.0],
    [1.0, -0.875],
    [1.1015625, -1.015625],
    [1.5, -1.46875],
    [1.0 + 2.0 ** -7, -1.0],
    [1.0, -(1.0 - 2.0 ** -8)],
    [1.9921875, -1.8046875],
    [1.3984375, -1.0],
]

CANCEL_TRIPLES = [
    [1.0, 2.0 ** -4, -1.0],
    [1.5, 1.25 * 2.0 ** -8, -1.5],
    [1.0, 1.75 * 2.0 ** -11, -1.0],
    [1.9921875, 2.0 ** -13, -1.9921875],
    [1.0, 1.0078125 * 2.0 ** -16, -1.0],
    [1.0, 2.0 ** -18, -1.0],
    [1.25, 2.0 ** -21, -1.25],
    [1.0, 2.0 ** -23, -1.0],
]

CANCEL_PAIR_EXPONENTS = range(-1, 35)
CANCEL_TRIPLE_EXPONENTS = range(1, 35)


def cancel_scenarios():
    scenarios = [(exponent, addends) for exponent in CANCEL_PAIR_EXPONENTS for addends in CANCEL_PAIRS]
    scenarios += [(exponent, addends) for exponent in CANCEL_TRIPLE_EXPONENTS for addends in CANCEL_TRIPLES]
    return scenarios


def cancel_addends(exponent, addends, sign):
    """Scale the addends so that their exact sum has the given biased exponent."""
    total = sum(addends)
    top = math.floor(math.log2(abs(total)))
    scale = 2.0 ** (exponent - 127 - top)
    values = [sign * value * scale for value in addends]

    # Every addend is a normal BF16 number, so no product is flushed
    for value in values:
        bf16(value)
        if abs(value) < 2.0 ** -126:
            raise ValueError("addend %r is below 2**-126" % value)

    # The sum before the last addend is exact in FP32, and the last add loses two leading bits or more
    partial = sum(values[:-1])
    if (partial * 2.0 ** (23 - math.floor(math.log2(abs(partial))))) % 1:
        raise ValueError("partial sum %r is not exact in FP32" % partial)
    larger = max(abs(partial), abs(values[-1]))
    if abs(sum(values)) >= 2.0 ** (math.floor(math.log2(larger)) - 1):
        raise ValueError("addends %r cancel by less than two bits" % values)
    return values


def case_fp_cancel(seed):
    rng = random.Random(seed)
    scenarios = cancel_scenarios()
    columns = len(scenarios) // model.TILE
    assert columns * model.TILE == len(scenarios)
    a_beats = []
    b_beats = []

    # Every column, and so every lane, meets every scenario once over the C tiles of the row
    for j in range(columns):
        grid = [[None] * model.TILE for _ in range(model.TILE)]
        for row in range(model.TILE):
            for column in range(model.TILE):
                exponent, addends = scenarios[j * model.TILE + (row + column) % model.TILE]
                sign = -1.0 if rng.getrandbits(1) else 1.0
                values = cancel_addends(exponent, addends, sign)
                grid[row][column] = [None] * (len(CANCEL_TRIPLES[0]) - len(values)) + values
        a_tiles, b_tiles = addend_tiles(grid, [-60, -40, -70])
        if j == 0:
            a_beats += model.build_a_packet(0, columns, a_tiles)
        b_beats += model.build_b_packet(j, b_tiles)
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Rounding at the top of the exponent range

def overflow_scenarios():
    top = (1 << 24) - 1
    scenarios = []
    for exponent in (126, 127):
        half = 2.0 ** (exponent - 24)
        scenarios += [
            (top, exponent, [half]),
            (top, exponent, [1.5 * half]),
            (top - 1, exponent, [half]),
            (top, exponent, [255 * 2.0 ** (exponent - 32)]),
            (top, exponent, [2 * half]),
            (3 << 22, exponent, [2.0 ** exponent]),
            (top, exponent, [-half]),
            (top - 1, exponent, [3 * half, half]),
        ]
    return scenarios


def case_fp_round_overflow(seed):
    rng = random.Random(seed)
    scenarios = overflow_scenarios()
    grid = [[None] * model.TILE for _ in range(model.TILE)]

    # Every column meets every scenario once, with either sign
    for row in range(model.TILE):
        for column in range(model.TILE):
            large, exponent, smalls = scenarios[(row + column) % len(scenarios)]
            sign = -1.0 if rng.getrandbits(1) else 1.0
            addends = [sign * part if part else None for part in split_significand(large, exponent)]
            addends += [sign * small for small in smalls]
            grid[row][column] = addends
    a_tiles, b_tiles = addend_tiles(grid, [64, 0, 10, 90, 100])
    a_beats = mark_restart(model.build_a_packet(3, 1, a_tiles))
    b_beats = mark_restart(model.build_b_packet(5, b_tiles))
    return a_beats, b_beats


# Dense B far ahead of compute

def case_b_ahead(seed):
    rng = random.Random(seed)

    # Twelve dense A tiles then ten of 96 nonzeros, 252 value lines in all
    a_tiles = {k: dense_tile(rng) for k in range(12)}
    a_tiles.update({k: tile_with_count(rng, 96) for k in range(12, 22)})
    a_beats = mark_restart(model.build_a_packet(4, 2, a_tiles))

    # The first column matches all 22 tiles, the second only a few
    b_beats = mark_restart(model.build_b_packet(0, {k: dense_tile(rng) for k in range(22)}))
    b_beats += model.build_b_packet(1, {k: random_tile(rng, 0.4) for k in (3, 17, 40)})
    return a_beats, b_beats


# Short packets for stopping the inputs at packet boundaries

def case_stream_stop(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []

    def tiles():
        return {k: tile_with_count(rng, rng.randint(17, 40)) for k in rng.sample(range(6), 3)}

    # Row 0 pairs with twelve columns, rows 1 to 12 take none, rows 13 to 18 take one each
    a_beats += model.build_a_packet(0, 12, tiles())
    for j in range(12):
        b_beats += model.build_b_packet(j, tiles())
    for i in range(1, 13):
        a_beats += model.build_a_packet(i, 0, tiles())
    for i in range(13, 19):
        a_beats += model.build_a_packet(i, 1, tiles())
        b_beats += model.build_b_packet(i - 1, tiles())
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Tile pointer writes while the issue reads pointers

def case_pointer_race(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []

    # Rows 0 to 3 keep the issue reading a pointer for every one of their twelve matching tiles
    for i in range(4):
        a_beats += model.build_a_packet(i, 1, {k: tile_with_count(rng, 4) for k in range(12)})
        b_beats += model.build_b_packet(i, {k: tile_with_count(rng, 8) for k in range(12)})

    # Rows 4 to 7 arrive as rows retire, with a pointer write every two beats, and every tile matches
    for i in range(4, 8):
        ks = sorted(rng.sample(range(64), 48))
        a_beats += model.build_a_packet(i, 1, {k: tile_with_count(rng, rng.randint(1, 3)) for k in ks})
        b_beats += model.build_b_packet(i, {k: tile_with_count(rng, 4) for k in ks})
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Same-key accumulator writes a few cycles apart

def chain_tile(rng, first_row, last_row, count):
    """Spread count nonzeros over two rows of a tile, at least one in each."""
    first_count = rng.randint(max(1, count - model.TILE), min(model.TILE, count - 1))
    entries = {(first_row, column): random_normal(rng) for column in rng.sample(range(model.TILE), first_count)}
    for column in rng.sample(range(model.TILE), count - first_count):
        entries[(last_row, column)] = random_normal(rng)
    return tile_from(entries)


def tile_with_last_row(rng, columns):
    """Random rows 0 to 14, and values in the given columns of row 15 only."""
    density = rng.uniform(0.3, 0.6)
    tile = model.empty_tile()
    for index in range(15 * model.TILE):
        if rng.random() < density:
            tile[index] = random_normal(rng)
    for column in columns:
        tile[15 * model.TILE + column] = random_normal(rng)
    return tile


def case_key_distance(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []
    column = 0

    # Every matched A tile has 17 nonzeros in two C rows, and the next tile starts in the row where the last one
    # ended. Issue waits for the expansion of each B tile, so the two writes of that row are 3 cycles apart, 4
    # when the next B tile has values in the right half of its row 15, and 5 when the previous one has values in
    # the left half of row 15 only. B tiles that cycle through right, left and empty give 3, 5 and 4 in turn.
    row_15 = [lambda: rng.sample(range(8, 16), rng.randint(1, 4)),
              lambda: rng.sample(range(8), rng.randint(1, 4)),
              lambda: []]
    for i, columns in enumerate([2, 3, 1, 3]):
        matched = sorted(rng.sample(range(64), 45))
        spare = rng.sample([k for k in range(64) if k not in matched], 3)
        a_tiles = {k: random_tile(rng, 0.05) for k in spare}
        for position, k in enumerate(matched):
            a_tiles[k] = chain_tile(rng, position % 15, position % 15 + 1, 17)
        a_beats += model.build_a_packet(i, columns, a_tiles)
        for _ in range(columns):
            phase = rng.randrange(3)
            b_tiles = {k: tile_with_last_row(rng, row_15[(phase + n) % 3]()) for n, k in enumerate(matched)}
            b_beats += model.build_b_packet(column, b_tiles)
            column += 1
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# Restart markers on value beats of a row over capacity

def case_capacity_marker(seed):
    rng = random.Random(seed)
    a_beats = []
    b_beats = []

    # Row 0 fills 255 lines by tile 16, tile 17 needs 2 more and is dropped with every later tile, although
    # tile 18 alone would fit. Tile 2, which is kept, and tile 17 carry tuser = 1 on a value beat.
    lines = {k: 16 for k in range(17)}
    lines[2] = 2
    lines[16] = 13
    lines.update({17: 2, 18: 1, 19: 3})
    tiles = {k: tile_with_count(rng, rng.randint(16 * count - 15, 16 * count)) for k, count in lines.items()}
    row = model.build_a_packet(0, 1, tiles)
    occupancy_beat = {}
    position = 1
    for k in sorted(tiles):
        occupancy_beat[k] = position
        position += 1 + lines[k]
    row[occupancy_beat[2] + 2].user = 1
    row[occupancy_beat[17] + 1].user = 1
    a_beats += row
    b_beats += model.build_b_packet(0, {k: random_tile(rng, 0.3) for k in (2, 9, 17, 18, 19)})

    # Rows 1 and 2 are normal
    a_beats += model.build_a_packet(1, 2, {k: random_tile(rng, 0.1) for k in (2, 17, 18)})
    b_beats += model.build_b_packet(1, {k: random_tile(rng, 0.3) for k in (2, 18)})
    b_beats += model.build_b_packet(2, {k: random_tile(rng, 0.3) for k in (17, 18, 30)})
    a_beats += model.build_a_packet(2, 1, {k: random_tile(rng, 0.1) for k in (0, 18)})
    b_beats += model.build_b_packet(3, {k: random_tile(rng, 0.3) for k in (0, 18)})
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


# A row that waits for value lines behind a full row

def case_lines_wait(seed):
    rng = random.Random(seed)

    # Row 0 fills all 256 value lines with sixteen dense tiles, and its one column matches every tile, so the
    # dense B slots hold the column back while the products run
    a_beats = model.build_a_packet(0, 1, {k: dense_tile(rng) for k in range(16)})
    b_beats = model.build_b_packet(0, {k: tile_with_count(rng, 8) for k in range(16)})

    # Row 1 is a single tile of one value line, so its last two beats wait in the A input until row 0 retires
    a_beats += model.build_a_packet(1, 1, {20: tile_with_count(rng, 12)})
    b_beats += model.build_b_packet(1, {k: tile_with_count(rng, 8) for k in (3, 20)})
    mark_restart(a_beats)
    mark_restart(b_beats)
    return a_beats, b_beats


CASES = [
    ("workload", 1, case_workload),
    ("dense", 2, case_dense),
    ("empty", 3, case_empty),
    ("fp_special", 4, case_fp_special),
    ("revisit", 5, case_revisit),
    ("slot_reuse", 6, case_slot_reuse),
    ("capacity", 7, case_capacity),
    ("malformed", 8, case_malformed),
    ("restart", 9, case_restart),
    ("fp_align", 10, case_fp_align),
    ("fp_round_overflow", 11, case_fp_round_overflow),
    ("b_ahead", 12, case_b_ahead),
    ("stream_stop", 13, case_stream_stop),
    ("pointer_race", 14, case_pointer_race),
    ("key_distance", 15, case_key_distance),
    ("capacity_marker", 16, case_capacity_marker),
    ("fp_cancel", 18, case_fp_cancel),
]

# The stops in traffic play their cases by name: stream_stop and pointer_race, one case that the bench draws from
# a pool of six, and key_distance last. The draw takes its number from the bench's random stream after every earlier
# use of it, so each simulator may draw a different pool case, and a case folder for these runs holds all six.
STOP_POOL = ["slot_reuse", "revisit", "dense", "empty", "fp_align", "fp_special"]
POOL_CASES = [(name, seed, build) for name, seed, build in CASES if name in STOP_POOL]

# With +stops=1 only the last play, key_distance, takes a stop. Folder lines_wait therefore holds the lines-wait
# case under that name, next to copies of the other cases that the stops play, for a run with
# +cases=tests/cases/lines_wait.
LINES_WAIT_FOLDER = "lines_wait"
LINES_WAIT_CASES = [
    ("stream_stop", 13, case_stream_stop),
    ("pointer_race", 14, case_pointer_race),
    ("key_distance", 17, case_lines_wait),
] + POOL_CASES


# Cases played one after another as one case
# The engine takes only the first restart marker of a stream and ignores the markers of the later cases.
def joined(*cases):
    a_beats = []
    b_beats = []
    for a_part, b_part in cases:
        a_beats += a_part
        b_beats += b_part
    return a_beats, b_beats


def case_lines_wait_key_distance(seeds):
    return joined(case_lines_wait(seeds[0]), case_key_distance(seeds[1]))


# Folder lines_wait_traffic holds every case of the config_cut run, with the lines-wait rows ahead of key_distance.
# With +stops=25 the last play takes three stops in traffic instead of two, so the first falls in the lines-wait rows
# and two still fall in the rows of key_distance. The plays before it keep their stops.
LINES_WAIT_TRAFFIC_FOLDER = "lines_wait_traffic"
LINES_WAIT_TRAFFIC_CASES = [
    ("stream_stop", 13, case_stream_stop),
    ("pointer_race", 14, case_pointer_race),
    ("key_distance", (17, 15), case_lines_wait_key_distance),
] + POOL_CASES


# Case files

def input_line(beat):
    return "%065x" % ((beat.user << 257) | (beat.last << 256) | beat.data)


def output_line(beat):
    return "%074x" % ((beat.user << 257) | (beat.last << 256) | beat.data)


def seed_text(seed):
    if isinstance(seed, tuple):
        return "seeds " + " and ".join(str(part) for part in seed)
    return "seed %d" % seed


def write_lines(path, seed, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_cases.py from %s; do not edit\n" % seed_text(seed))
        for line in lines:
            handle.write(line + "\n")


def write_case(name, seed, a_beats, b_beats, result, root=CASES_DIR):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "a.hex"), seed, [input_line(beat) for beat in a_beats])
    write_lines(os.path.join(folder, "b.hex"), seed, [input_line(beat) for beat in b_beats])
    write_lines(os.path.join(folder, "c.hex"), seed, [output_line(beat) for beat in result.c_beats])
    counts = [len(a_beats), len(b_beats), len(result.c_beats), result.products & 0xFFFFFFFF]
    write_lines(os.path.join(folder, "meta.hex"), seed, ["%08x" % count for count in counts])


def main():
    selected = sys.argv[1:]
    print("%-31s %7s %7s %7s %9s %8s %6s %6s %6s" % (
        "case", "A", "B", "C", "products", "cycles", "rows", "tiles", "errors"))
    sets = [(name, seed, build, CASES_DIR) for name, seed, build in CASES]
    sets += [(os.path.join(LINES_WAIT_FOLDER, name), seed, build, os.path.join(CASES_DIR, LINES_WAIT_FOLDER))
             for name, seed, build in LINES_WAIT_CASES]
    sets += [(os.path.join(LINES_WAIT_TRAFFIC_FOLDER, name), seed, build,
              os.path.join(CASES_DIR, LINES_WAIT_TRAFFIC_FOLDER)) for name, seed, build in LINES_WAIT_TRAFFIC_CASES]
    for name, seed, build, root in sets:
        if selected and name not in selected:
            continue
        a_beats, b_beats = build(seed)
        result = model.run_engine(a_beats, b_beats)
        write_case(os.path.basename(name), seed, a_beats, b_beats, result, root)
        print("%-31s %7d %7d %7d %9d %8d %6d %6d %6d" % (
            name, len(a_beats), len(b_beats), len(result.c_beats), result.products,
            result.compute_beats, result.a_rows, result.c_tiles, result.errors))
    print("cases written to %s" % os.path.relpath(CASES_DIR))


if __name__ == "__main__":
    main()
