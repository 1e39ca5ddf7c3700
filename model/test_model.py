# Reference model checks

import os
import random
import struct
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spgemm_model as model  # noqa: E402

NAN = model.CANONICAL_NAN
INF = 0x7F800000
NEG_INF = 0xFF800000


def fp32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def bf16(number):
    bits = fp32(number)
    assert bits & 0xFFFF == 0
    return bits >> 16


# Hand-picked products

PRODUCTS = [
    (bf16(1.5), bf16(-2.0), fp32(-3.0)),
    (bf16(2.0 ** 100), bf16(2.0 ** 100), INF),
    (bf16(-(2.0 ** 100)), bf16(2.0 ** 100), NEG_INF),
    (bf16(2.0 ** -70), bf16(2.0 ** -70), 0x00000000),
    (bf16(-(2.0 ** -70)), bf16(2.0 ** -70), 0x80000000),
    (bf16(2.0 ** -63), bf16(2.0 ** -63), fp32(2.0 ** -126)),
    (bf16(2.0 ** 64), bf16(2.0 ** 63), fp32(2.0 ** 127)),
    (bf16(2.0 ** 64), bf16(2.0 ** 64), INF),
    (0x7F80, 0x0000, NAN),
    (0x0000, 0xFF80, NAN),
    (0x7F80, 0x0001, NAN),
    (0xFF80, bf16(-1.0), INF),
    (0x7FC1, bf16(1.0), NAN),
    (0xFFFF, 0x7F80, NAN),
    (0x0001, bf16(2.0 ** 100), 0x00000000),
    (0x8040, bf16(1.0), 0x80000000),
    (0x8000, 0x8000, 0x00000000),
    (0x7F7F, 0x7F7F, INF),
    (0x3F81, 0x3F81, fp32((1 + 2.0 ** -7) ** 2)),
]


@pytest.mark.parametrize("a, b, expected", PRODUCTS)
def test_product(a, b, expected):
    print("product %04x x %04x" % (a, b))
    assert model.bf16_mul(a, b) == expected


# Hand-picked sums

SUMS = [
    (fp32(1.0), fp32(2.0 ** -24), fp32(1.0)),
    (fp32(1.0 + 2.0 ** -23), fp32(2.0 ** -24), fp32(1.0 + 2.0 ** -22)),
    (fp32(1.0), fp32(-(2.0 ** -25)), fp32(1.0)),
    (fp32(1.0), fp32(-(2.0 ** -24)), 0x3F7FFFFF),
    (fp32(3.0), fp32(-3.0), 0x00000000),
    (fp32(-3.0), fp32(3.0), 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, fp32(-2.0), fp32(-2.0)),
    (INF, NEG_INF, NAN),
    (INF, INF, INF),
    (NEG_INF, fp32(1e38), NEG_INF),
    (0x7FA00000, fp32(1.0), NAN),
    (fp32(1.0), 0xFFC00001, NAN),
    (0x7F7FFFFF, 0x7F7FFFFF, INF),
    (0xFF7FFFFF, 0xFF000000, NEG_INF),
    (0x7F7FFFFF, 0x73800000, INF),
    (0x7F7FFFFF, 0x73000000, INF),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    (fp32(1.5 * 2.0 ** -126), fp32(-(2.0 ** -125)), 0x80000000),
    (fp32(-1.5 * 2.0 ** -126), fp32(2.0 ** -125), 0x00000000),
    (fp32(2.0 ** -125), fp32(-(2.0 ** -126)), fp32(2.0 ** -126)),
    (0x00400000, fp32(1.0), fp32(1.0)),
    (0x00400000, 0x80400000, 0x00000000),
    (0x80400000, 0x80000001, 0x80000000),
]


@pytest.mark.parametrize("a, b, expected", SUMS)
def test_sum(a, b, expected):
    print("sum %08x + %08x" % (a, b))
    assert model.fp32_add(a, b) == expected
    assert model.fp32_add(b, a) == expected


# Comparison with IEEE single precision in the normal range

def random_fp32(rng, spread):
    return (rng.getrandbits(1) << 31) | ((127 + rng.randint(-spread, spread)) << 23) | rng.getrandbits(23)


def test_sum_against_numpy():
    rng = random.Random(11)
    checked = 0
    for _ in range(20000):
        a = random_fp32(rng, rng.choice([2, 30, 120]))
        b = random_fp32(rng, rng.choice([2, 30, 120]))
        if rng.random() < 0.2:
            b = (a ^ 0x80000000) + rng.randint(-3, 3)
        reference = (np.array([a], dtype=np.uint32).view(np.float32)
                     + np.array([b], dtype=np.uint32).view(np.float32))
        expected = int(reference.view(np.uint32)[0])
        if 0 < expected & 0x7FFFFFFF < 0x00800000:
            continue
        assert model.fp32_add(a, b) == expected, "%08x + %08x" % (a, b)
        checked += 1
    print("%d sums agree with numpy" % checked)
    assert checked > 19000


def test_product_against_numpy():
    rng = random.Random(12)
    for _ in range(20000):
        a = (rng.getrandbits(1) << 15) | (rng.randint(1, 254) << 7) | rng.getrandbits(7)
        b = (rng.getrandbits(1) << 15) | (rng.randint(1, 254) << 7) | rng.getrandbits(7)
        with np.errstate(over="ignore", under="ignore"):
            reference = (np.array([a << 16], dtype=np.uint32).view(np.float32)
                         * np.array([b << 16], dtype=np.uint32).view(np.float32))
        expected = int(reference.view(np.uint32)[0])
        if 0 < expected & 0x7FFFFFFF < 0x00800000:
            expected &= 0x80000000
        assert model.bf16_mul(a, b) == expected, "%04x x %04x" % (a, b)


# Whole engine against a float32 loop

def random_tile(rng, density):
    tile = model.empty_tile()
    for index in range(256):
        if rng.random() < density:
            tile[index] = (rng.getrandbits(1) << 15) | (rng.randint(117, 137) << 7) | rng.getrandbits(7)
    return tile


def as_float(values16):
    return np.array([value << 16 for value in values16], dtype=np.uint32).view(np.float32)


def test_engine_against_float32():
    rng = random.Random(13)
    a_tiles = {k: random_tile(rng, 0.3) for k in (0, 3, 4, 9)}
    b_tiles = [{k: random_tile(rng, 0.4) for k in ks} for ks in [(0, 4, 7), (3, 9), (1, 2)]]
    a_beats = model.build_a_packet(5, 3, a_tiles, restart=True)
    b_beats = []
    for j, tiles in enumerate(b_tiles):
        b_beats += model.build_b_packet(20 + j, tiles, restart=(j == 0))
    result = model.run_engine(a_beats, b_beats)
    assert len(result.c_beats) == 3 * model.C_BEATS

    # Accumulate in float32 in issue order
    expected_products = 0
    for j, tiles in enumerate(b_tiles):
        c = np.zeros((16, 16), dtype=np.float32)
        for k in sorted(set(a_tiles) & set(tiles)):
            a = a_tiles[k]
            b = [0 if value is None else value for value in tiles[k]]
            b_matrix = as_float(b).reshape(16, 16)
            for index, value in model.tile_nonzeros(a):
                row, inner = divmod(index, 16)
                c[row] = c[row] + as_float([value])[0] * b_matrix[inner]
                expected_products += 16
        bits = c.view(np.uint32)
        for number, beat in enumerate(result.c_beats[j * 32:(j + 1) * 32]):
            row, half = divmod(number, 2)
            assert beat.user == (5 << 16) | (20 + j)
            assert beat.last == (number == 31)
            for lane in range(8):
                assert (beat.data >> (32 * lane)) & 0xFFFFFFFF == int(bits[row, 8 * half + lane])
    assert result.products == expected_products
    print("engine agrees with float32 on %d products" % expected_products)


# Stream rules

def simple_row(rng, i, columns, ks):
    return model.build_a_packet(i, columns, {k: random_tile(rng, 0.2) for k in ks})


def test_restart_marker_and_j_zero():
    rng = random.Random(14)
    junk = [model.Beat(rng.getrandbits(256), last=1), model.Beat(rng.getrandbits(256))]
    a_beats = junk + simple_row(rng, 0, 0, (1,)) + simple_row(rng, 1, 1, (1,))
    a_beats[2].user = 1
    b_beats = model.build_b_packet(3, {1: random_tile(rng, 0.2)}, restart=True)
    result = model.run_engine(a_beats, b_beats)
    assert result.a_rows == 2
    assert [pair[:2] for pair in result.pairs] == [(1, 3)]
    assert result.errors == 0


def test_early_last_empties_the_rest():
    rng = random.Random(15)
    tiles = {2: random_tile(rng, 0.2), 6: random_tile(rng, 0.2)}
    full = model.build_a_packet(0, 1, tiles, restart=True)
    first = 2 + model.value_lines(len(model.tile_nonzeros(tiles[2])))
    b_beats = model.build_b_packet(0, {6: random_tile(rng, 0.9)}, restart=True)
    clean = model.run_engine(full, b_beats)
    cut = model.run_engine(model.cut_packet(full, first + 1), b_beats)
    assert clean.errors == 0 and clean.products > 0
    assert cut.errors == 1 and cut.products == 0
    assert all(beat.user >> 32 for beat in cut.c_beats)
    assert all(beat.data == 0 for beat in cut.c_beats)


def test_missing_last_discards_to_last():
    rng = random.Random(16)
    first = model.drop_last(simple_row(rng, 0, 1, (0,)), [rng.getrandbits(256)] * 3)
    first[0].user = 1
    second = simple_row(rng, 1, 1, (0,))
    b_beats = model.build_b_packet(0, {0: random_tile(rng, 0.5)}, restart=True)
    b_beats += model.build_b_packet(1, {0: random_tile(rng, 0.5)})
    result = model.run_engine(first + second, b_beats)
    assert [(pair[0], pair[3]) for pair in result.pairs] == [(0, True), (1, False)]
    assert result.errors == 1


def test_capacity_boundary():
    dense = [0x3F80] * 256
    exact = {k: list(dense) for k in range(16)}
    over = dict(exact)
    over[16] = model.empty_tile()
    over[16][0] = 0x3F80
    b_beats = model.build_b_packet(0, {15: list(dense), 16: list(dense)}, restart=True)
    fits = model.run_engine(model.build_a_packet(0, 1, exact, restart=True), b_beats)
    spills = model.run_engine(model.build_a_packet(0, 1, over, restart=True), b_beats)
    assert fits.errors == 0 and fits.products == 256 * 16
    assert spills.errors == 1 and spills.products == 256 * 16


def test_marker_on_value_beats_ignored():
    dense = [0x3F80] * 256
    tiles = {k: list(dense) for k in range(15)}
    tiles[15] = [0x3F80] * 240 + [None] * 16
    tiles[16] = [0x4000] * 32 + [None] * 224
    tiles[17] = [0x4040] * 16 + [None] * 240
    b_beats = model.build_b_packet(0, {k: list(dense) for k in (3, 16, 17)}, restart=True)
    plain = model.build_a_packet(0, 1, tiles, restart=True)
    marked = model.build_a_packet(0, 1, tiles, restart=True)
    marked[1 + 17 * 3 + 2].user = 1
    marked[-4].user = 1
    reference = model.run_engine(plain, b_beats)
    result = model.run_engine(marked, b_beats)
    assert reference.errors == 1 and reference.products == 256 * 16
    assert [beat.data for beat in result.c_beats] == [beat.data for beat in reference.c_beats]
    assert result.errors == 1 and result.products == reference.products


# Case folders of the bench runs
# The stops in traffic play their cases by name from the run's case folder, one of them drawn from a pool, so every
# run's folder must hold every case that the bench's play list can name, whichever the simulator draws.
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FILES = ("a.hex", "b.hex", "c.hex", "meta.hex")


def stop_traffic_names(bench_text):
    import re
    task = bench_text[bench_text.index("task automatic test_stop_traffic();"):]
    task = task[:task.index("endtask")]
    pool = re.search(r"pool = '\{([^}]*)\};", task)
    names = re.search(r"names = '\{(.*?)\};", task, re.S)
    assert pool and names, "the play list of the stops in traffic was not found in the bench"
    pool_names = re.findall(r'"(\w+)"', pool.group(1))
    play_names = re.findall(r'"(\w+)"', names.group(1))
    assert "pool[" in names.group(1) and len(pool_names) == 6 and play_names
    return pool_names + play_names


def case_folders_missing(design_path, bench_text, root=ROOT):
    import json
    design = json.load(open(os.path.join(root, design_path)))
    names = stop_traffic_names(bench_text)
    missing = []
    for arguments in design["bench"]["plusargs"]:
        folder = "tests/cases"
        for argument in arguments.split():
            if argument.startswith("+cases="):
                folder = argument[len("+cases="):]
        for name in names:
            for file_name in CASE_FILES:
                if not os.path.isfile(os.path.join(root, folder, name, file_name)):
                    missing.append("%s: %s/%s/%s" % (arguments.split()[0], folder, name, file_name))
    return missing


@pytest.mark.parametrize("design_path", ["design.json", "design_13macro.json"])
def test_stop_traffic_case_folders(design_path):
    bench_text = open(os.path.join(ROOT, "tb", "spgemm_tb.sv")).read()
    assert case_folders_missing(design_path, bench_text) == []


# Case files of the runs beyond the sign-off's twelve, against their generator

def case_files_differ(name, scratch, root=ROOT):
    import gen_cases
    seed, build = [(seed, build) for case, seed, build in gen_cases.CASES if case == name][0]
    a_beats, b_beats = build(seed)
    gen_cases.write_case(name, seed, a_beats, b_beats, model.run_engine(a_beats, b_beats), str(scratch))
    differ = []
    for file_name in CASE_FILES:
        committed = os.path.join(root, "tests", "cases", name, file_name)
        if not os.path.isfile(committed) or open(committed).read() != open(scratch / name / file_name).read():
            differ.append("%s/%s" % (name, file_name))
    return differ


def test_fp_cancel_case_is_current(tmp_path):
    assert case_files_differ("fp_cancel", tmp_path) == []
