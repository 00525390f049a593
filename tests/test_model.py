# Reference model tests

import importlib.util
import random
import re
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import sme_model as model  # noqa: E402

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
PASS_LEN = 64

# sizes from the lane count
LANES = model.LANES
BEATS = 8 * LANES
SLICE_BITS = 48 * LANES


# pass builders
def zero_windows(count=PASS_LEN):
    return [[0] * model.WINDOW_BYTES for _ in range(count)]


def zero_weights(count=PASS_LEN):
    return [[0] * model.TILES for _ in range(count)]


def one_weight_slice(lane, slot, value, position):
    lanes = [[(0, 0)] * model.SLOTS for _ in range(model.LANES)]
    lanes[lane] = list(lanes[lane])
    lanes[lane][slot] = (value, position)
    return model.pack_slice(lanes)


def reference_requantize(x, scale, shift):
    exact = Fraction(x * scale, 1 << shift)
    # Fraction rounds half to even
    return max(-128, min(127, round(exact)))


# package sizes
def test_lanes_follow_package():
    text = (ROOT / "rtl" / "sme_pkg.sv").read_text()
    lanes = [int(value) for value in re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text, re.MULTILINE)]
    assert lanes == [LANES]
    assert 5 <= LANES <= 7
    assert model.BEATS == BEATS
    assert model.TILE_WEIGHT_BITS == SLICE_BITS


def test_package_without_lanes_fails(tmp_path):
    package = tmp_path / "sme_pkg.sv"
    package.write_text("package sme_pkg;\n  // localparam int LANES = 6;\nendpackage\n")
    with pytest.raises(RuntimeError, match="LANES"):
        model.read_lanes(package)


def test_missing_package_fails(tmp_path):
    with pytest.raises(RuntimeError, match="cannot read"):
        model.read_lanes(tmp_path / "absent.sv")


def test_package_with_other_shape_fails(tmp_path):
    package = tmp_path / "sme_pkg.sv"
    package.write_text("package sme_pkg;\n  localparam int LANES = 6;\n  localparam int COLS = 4;\nendpackage\n")
    with pytest.raises(RuntimeError, match="COLS"):
        model.read_lanes(package)


# requantizer by hand
@pytest.mark.parametrize("x, scale, shift, expected", [
    (5, 1, 1, 2),
    (7, 1, 1, 4),
    (-5, 1, 1, -2),
    (-7, 1, 1, -4),
    (1, 5, 1, 2),
    (1, 7, 1, 4),
    (40, 1, 4, 2),
    (56, 1, 4, 4),
    (-40, 1, 4, -2),
    (-56, 1, 4, -4),
    (41, 1, 4, 3),
    (-41, 1, 4, -3),
    (39, 1, 4, 2),
    (3, 3, 2, 2),
])
def test_requantize_rounding(x, scale, shift, expected):
    assert model.requantize(x, scale, shift) == expected


@pytest.mark.parametrize("x, scale, shift, expected", [
    (3, 5, 0, 15),
    (127, 1, 0, 127),
    (128, 1, 0, 127),
    (-128, 1, 0, -128),
    (-129, 1, 0, -128),
    (-1, 200, 0, -128),
    (-3, 7, 0, -21),
])
def test_requantize_shift_zero(x, scale, shift, expected):
    assert model.requantize(x, scale, shift) == expected


@pytest.mark.parametrize("x, scale, shift, expected", [
    (INT32_MAX, 65535, 47, 1),
    (INT32_MIN, 65535, 47, -1),
    (INT32_MIN, 32768, 47, 0),
    (INT32_MAX, 32768, 47, 0),
    (1 << 30, 32768, 47, 0),
    (-(1 << 30), 65535, 47, 0),
    (1, 65535, 47, 0),
])
def test_requantize_shift_47(x, scale, shift, expected):
    assert model.requantize(x, scale, shift) == expected


@pytest.mark.parametrize("x, scale, shift, expected", [
    (INT32_MAX, 65535, 0, 127),
    (INT32_MIN, 65535, 0, -128),
    (INT32_MAX, 65535, 30, 127),
    (INT32_MIN, 65535, 30, -128),
    (255, 1, 1, 127),
    (253, 1, 1, 126),
    (-255, 1, 1, -128),
    (-257, 1, 1, -128),
    (-256, 1, 1, -128),
    (-259, 1, 1, -128),
    (-254, 1, 1, -127),
])
def test_requantize_saturation(x, scale, shift, expected):
    assert model.requantize(x, scale, shift) == expected


@pytest.mark.parametrize("x", [INT32_MIN, -1, 0, 1, INT32_MAX])
@pytest.mark.parametrize("shift", [0, 1, 24, 47])
def test_requantize_scale_zero(x, shift):
    assert model.requantize(x, 0, shift) == 0


@pytest.mark.parametrize("x, scale, shift", [
    (INT32_MAX + 1, 1, 0),
    (INT32_MIN - 1, 1, 0),
    (0, 65536, 0),
    (0, -1, 0),
    (0, 1, 48),
    (0, 1, -1),
])
def test_requantize_rejects_range(x, scale, shift):
    with pytest.raises(ValueError):
        model.requantize(x, scale, shift)


# requantizer against exact fractions
def test_requantize_random_against_fraction():
    generator = random.Random(7)
    corners = [INT32_MIN, INT32_MIN + 1, -1, 0, 1, INT32_MAX - 1, INT32_MAX]
    checked = 0

    for _ in range(40000):
        shift = generator.randint(0, 47)
        scale = generator.choice([0, 1, 65535, generator.randint(0, 65535)])
        kind = generator.random()
        if kind < 0.2:
            x = generator.choice(corners)
        elif kind < 0.5:
            # land near a tie or the saturation limit
            target = generator.randint(-260, 260)
            x = (target << shift) // max(scale, 1) + generator.randint(-2, 2)
            x = max(INT32_MIN, min(INT32_MAX, x))
        else:
            x = generator.randint(INT32_MIN, INT32_MAX)
        assert model.requantize(x, scale, shift) == reference_requantize(x, scale, shift), (x, scale, shift)
        checked += 1

    # exhaust the smallest shifts
    for x in range(-600, 601):
        for shift in range(0, 4):
            for scale in (1, 3, 5):
                assert model.requantize(x, scale, shift) == reference_requantize(x, scale, shift)
                checked += 1

    assert checked > 50000


# saturation flag
@pytest.mark.parametrize("x, scale, shift, rounded, clipped", [
    (127, 1, 0, 127, False),
    (-128, 1, 0, -128, False),
    (128, 1, 0, 128, True),
    (-129, 1, 0, -129, True),
    (254, 1, 1, 127, False),
    (-256, 1, 1, -128, False),
    (256, 1, 1, 128, True),
    (-258, 1, 1, -129, True),
    (127 << 20, 1, 20, 127, False),
    (-43, 3, 0, -129, True),
])
def test_saturation_edges(x, scale, shift, rounded, clipped):
    assert model.requantize_rounded(x, scale, shift) == rounded
    assert model.saturates(x, scale, shift) == clipped
    assert model.requantize(x, scale, shift) == max(-128, min(127, rounded))


@pytest.mark.parametrize("x, scale, shift", [
    (-257, 1, 1),
    (-513, 1, 2),
    (-514, 1, 2),
    (-(257 << 22), 1, 23),
])
def test_minus_129_rounded_up_does_not_saturate(x, scale, shift):
    # the shift alone gives -129 and the round brings it back to -128
    assert (x * scale) >> shift == -129
    assert model.requantize_rounded(x, scale, shift) == -128
    assert not model.saturates(x, scale, shift)
    assert model.requantize(x, scale, shift) == -128


@pytest.mark.parametrize("x, scale, shift, rounded", [
    (-515, 1, 2, -129),
    (-259, 1, 1, -130),
    (-(257 << 22) - 1, 1, 23, -129),
])
def test_below_minus_128_and_a_half_saturates(x, scale, shift, rounded):
    assert model.requantize_rounded(x, scale, shift) == rounded
    assert model.saturates(x, scale, shift)
    assert model.requantize(x, scale, shift) == -128


@pytest.mark.parametrize("x, scale, shift, clipped", [
    (255, 1, 1, True),
    (510, 1, 2, True),
    (511, 1, 2, True),
    (509, 1, 2, False),
    (255 << 23, 1, 24, True),
    ((255 << 23) - 1, 1, 24, False),
    (85, 3, 1, True),
])
def test_128_by_rounding_alone(x, scale, shift, clipped):
    # the shift alone stays at 127, so only the round can reach 128
    assert (x * scale) >> shift == 127
    assert model.saturates(x, scale, shift) == clipped
    assert model.requantize_rounded(x, scale, shift) == (128 if clipped else 127)
    assert model.requantize(x, scale, shift) == 127


def test_saturation_random_against_fraction():
    generator = random.Random(19)
    clipped = 0

    for _ in range(20000):
        # keep x inside INT32 for a quotient near 128
        shift = generator.randint(0, 38)
        lowest_scale = max(1, ((1 << shift) >> 23) + 1)
        scale = generator.choice([lowest_scale, 65535, generator.randint(lowest_scale, 65535)])

        # land near either limit, ties included
        target = generator.choice([-129, -128.5, -128, 127, 127.5, 128]) + generator.choice([-0.25, 0, 0.25])
        x = int(target * (1 << shift) / scale) + generator.randint(-2, 2)
        assert INT32_MIN <= x <= INT32_MAX

        exact = round(Fraction(x * scale, 1 << shift))
        assert model.requantize_rounded(x, scale, shift) == exact, (x, scale, shift)
        assert model.saturates(x, scale, shift) == (not -128 <= exact <= 127), (x, scale, shift)
        clipped += model.saturates(x, scale, shift)

    # both outcomes are exercised
    assert 2000 < clipped < 18000


# packing
def test_window_byte_order():
    activations = list(range(-8, 8))
    word = model.pack_window(activations)
    assert word & 0xFF == 0xF8
    assert (word >> 120) & 0xFF == 0x07
    assert model.unpack_window(word) == activations
    assert model.window_bytes(word) == activations


def test_slice_field_positions():
    word = one_weight_slice(lane=2, slot=3, value=-3, position=9)
    assert word == 0x9FD << (48 * 2 + 12 * 3)
    lanes = model.unpack_slice(word)
    assert lanes[2][3] == (-3, 9)
    assert model.pack_slice(lanes) == word

    # last slot of the last lane ends at the top bit of the slice
    word = one_weight_slice(lane=LANES - 1, slot=3, value=-1, position=15)
    assert word == 0xFFF << (SLICE_BITS - 12)
    assert word.bit_length() == SLICE_BITS


def test_slice_round_trip_random():
    generator = random.Random(3)
    for _ in range(200):
        word = generator.getrandbits(SLICE_BITS)
        assert model.pack_slice(model.unpack_slice(word)) == word


def test_beat_packing():
    assert model.pack_beat(-1, 1) == 0x01FF
    assert model.unpack_beat(0x807F) == (127, -128)


def test_bad_window_rejected():
    with pytest.raises(ValueError):
        model.pack_window([128] + [0] * 15)
    with pytest.raises(ValueError):
        model.pack_window([0] * 15)


# row arithmetic
def test_row_result_by_hand():
    windows = [[0] * 16, [0] * 16]
    windows[0][3] = 10
    windows[0][15] = -2
    windows[1][0] = -7
    lane_weights = [
        [(3, 3), (5, 15), (100, 1), (-1, 0)],
        [(2, 0), (0, 1), (0, 2), (0, 3)],
    ]
    assert model.row_result(windows, lane_weights) == 30 - 10 - 14
    assert model.row_result(windows, lane_weights, aligned=[True, False]) == 20
    assert model.row_result(windows, lane_weights, aligned=[False, True]) == -14


@pytest.mark.parametrize("activation, value, expected", [
    (-128, -128, 256 * 4 * 16384),
    (-128, 127, -256 * 4 * 16256),
    (127, 127, 256 * 4 * 16129),
])
def test_largest_sums_at_k_4096(activation, value, expected):
    windows = [[activation] * 16 for _ in range(256)]
    lane_weights = [[(value, position) for position in (0, 5, 10, 15)] for _ in range(256)]
    result = model.row_result(windows, lane_weights)
    assert result == expected
    assert INT32_MIN < result < INT32_MAX
    assert model.to_signed(result, model.ACC_BITS) == result

    # one window stays inside the 18-bit sum
    assert -(1 << 17) <= model.window_sum(windows[0], lane_weights[0]) < (1 << 17)


def test_largest_pass_requantizes():
    windows = [[-128] * 16 for _ in range(256)]
    slice_word = model.pack_slice([[(-128, position) for position in (0, 5, 10, 15)]] * model.LANES)
    weights = [[slice_word] * model.TILES for _ in range(256)]
    result = model.engine_pass(256, 1, 24, windows, weights)
    assert set(result.rows.values()) == {1 << 24}
    assert {beat.data for beat in result.beats} == {0x0101}


# beat order
@pytest.mark.parametrize("tile, lane, beat, high", [
    (0, 0, 0, False),
    (8, 0, 0, True),
    (0, LANES - 1, LANES - 1, False),
    (1, 0, LANES, False),
    (3, 2, 3 * LANES + 2, False),
    (11, 2, 3 * LANES + 2, True),
    (7, LANES - 1, 8 * LANES - 1, False),
    (15, LANES - 1, 8 * LANES - 1, True),
    (9, 4, LANES + 4, True),
])
def test_one_weight_lands_on_its_beat(tile, lane, beat, high):
    windows = zero_windows()
    windows[17][6] = 5
    weights = zero_weights()
    weights[17][tile] = one_weight_slice(lane, slot=1, value=-9, position=6)

    result = model.engine_pass(PASS_LEN, 1, 0, windows, weights)

    expected = [0] * BEATS
    expected[beat] = (-45 & 0xFF) << 8 if high else -45 & 0xFF
    assert [item.data for item in result.beats] == expected
    assert [item.last for item in result.beats] == [False] * (BEATS - 1) + [True]
    assert result.rows[(tile, lane)] == -45
    assert not result.marked


def test_beat_source_table():
    assert model.beat_source(0) == ((0, 0), (8, 0))
    assert model.beat_source(LANES - 1) == ((0, LANES - 1), (8, LANES - 1))
    assert model.beat_source(LANES) == ((1, 0), (9, 0))
    assert model.beat_source(2 * LANES + 1) == ((2, 1), (10, 1))
    assert model.beat_source(8 * LANES - 1) == ((7, LANES - 1), (15, LANES - 1))

    # every beat by the rule n -> column n div L, lane n mod L
    for beat in range(BEATS):
        column, lane = beat // LANES, beat % LANES
        assert model.beat_source(beat) == ((column, lane), (8 + column, lane))

    with pytest.raises(ValueError):
        model.beat_source(BEATS)


def test_pass_against_dense_matrix():
    generator = random.Random(11)
    windows = [[generator.randint(-128, 127) for _ in range(16)] for _ in range(PASS_LEN)]
    weights = [[generator.getrandbits(SLICE_BITS) for _ in range(model.TILES)] for _ in range(PASS_LEN)]

    # build W as 16 * LANES dense rows over K activations
    rows = 16 * LANES
    dense = [[0] * (16 * PASS_LEN) for _ in range(rows)]
    for window in range(PASS_LEN):
        for tile in range(model.TILES):
            row_of_tiles, column = divmod(tile, model.COLS)
            word = weights[window][tile]
            for lane in range(LANES):
                row = 2 * (column * LANES + lane) + row_of_tiles
                for slot in range(model.SLOTS):
                    field = word >> (48 * lane + 12 * slot)
                    value = (field & 0xFF) - ((field & 0x80) << 1)
                    dense[row][16 * window + ((field >> 8) & 0xF)] += value

    vector = [value for window in windows for value in window]
    scale, shift = 300, 16
    expected = []
    for beat in range(BEATS):
        low = reference_requantize(sum(w * x for w, x in zip(dense[2 * beat], vector)), scale, shift)
        high = reference_requantize(sum(w * x for w, x in zip(dense[2 * beat + 1], vector)), scale, shift)
        expected.append(((high & 0xFF) << 8) | (low & 0xFF))

    window_words = [model.pack_window(window) for window in windows]
    result = model.engine_pass(PASS_LEN, scale, shift, window_words, weights)
    assert [beat.data for beat in result.beats] == expected


def test_pass_rejects_bad_length():
    with pytest.raises(ValueError):
        model.engine_pass(63, 1, 0, zero_windows(63), zero_weights(63))
    with pytest.raises(ValueError):
        model.engine_pass(PASS_LEN, 1, 0, zero_windows(65), zero_weights(65))


# alignment marks
def ones_pass():
    windows = [[1] * 16 for _ in range(PASS_LEN)]
    slice_word = model.pack_slice([[(1, 0), (1, 1), (1, 2), (1, 3)]] * model.LANES)
    weights = [[slice_word] * model.TILES for _ in range(PASS_LEN)]
    return windows, weights


def marked_beats(result):
    return [number for number, beat in enumerate(result.beats) if beat.marked]


def test_aligned_pass_is_unmarked():
    windows, weights = ones_pass()
    result = model.engine_pass(PASS_LEN, 1, 0, windows, weights)
    assert not result.marked
    assert marked_beats(result) == []
    assert set(result.rows.values()) == {4 * PASS_LEN}


def test_missing_weight_beat_drops_window_and_marks_tile():
    windows, weights = ones_pass()
    aligned = [[True] * model.TILES for _ in range(PASS_LEN)]
    aligned[30][10] = False

    result = model.engine_pass(PASS_LEN, 1, 0, windows, weights, aligned)

    assert result.marked
    # tile 10 is row 1, column 2
    assert marked_beats(result) == list(range(2 * LANES, 3 * LANES))
    assert all(result.rows[(10, lane)] == 4 * PASS_LEN - 4 for lane in range(LANES))
    assert result.rows[(2, 0)] == 4 * PASS_LEN


def test_stray_beat_inside_pass_marks_that_pass():
    windows, weights = ones_pass()
    result = model.engine_pass(PASS_LEN, 1, 0, windows, weights, stray=[0])
    assert marked_beats(result) == list(range(0, LANES))
    assert set(result.rows.values()) == {4 * PASS_LEN}


def test_stray_beat_after_last_window_marks_next_pass():
    windows, weights = ones_pass()
    engine = model.EngineModel()

    first = engine.run_pass(PASS_LEN, 1, 0, windows, weights)
    engine.stray_beat(7)
    second = engine.run_pass(PASS_LEN, 1, 0, windows, weights)
    third = engine.run_pass(PASS_LEN, 1, 0, windows, weights)

    # first does not clear the mark, the next last window does
    assert not first.marked
    assert second.marked
    assert marked_beats(second) == list(range(7 * LANES, 8 * LANES))
    assert not third.marked
    assert [beat.data for beat in second.beats] == [beat.data for beat in first.beats]


def test_reset_clears_carried_mark():
    windows, weights = ones_pass()
    engine = model.EngineModel()
    engine.stray_beat(15)
    engine.reset()
    assert not engine.run_pass(PASS_LEN, 1, 0, windows, weights).marked


def test_mark_of_row_one_tile_marks_shared_beat():
    windows, weights = ones_pass()
    engine = model.EngineModel()
    engine.stray_beat(8)
    engine.stray_beat(1)
    result = engine.run_pass(PASS_LEN, 1, 0, windows, weights)
    # tile 8 is column 0 of row 1, tile 1 is column 1 of row 0
    assert marked_beats(result) == list(range(0, 2 * LANES))


# saturation of a pass
SAT_WINDOW = 17


def valued_pass(values):
    """Windows and weights whose rows (tile, lane) hold the given INT32 values."""
    windows = zero_windows()
    windows[SAT_WINDOW][0] = 1
    windows[SAT_WINDOW][1] = 127
    weights = zero_weights()

    # split each value over the activations 1 and 127
    lanes_of = {}
    for (tile, lane), value in values.items():
        high, low = divmod(value, 127)
        lanes = lanes_of.setdefault(tile, [[(0, 0)] * model.SLOTS for _ in range(LANES)])
        lanes[lane] = [(low, 0), (high, 1), (0, 0), (0, 0)]
    for tile, lanes in lanes_of.items():
        weights[SAT_WINDOW][tile] = model.pack_slice(lanes)

    return windows, weights


def every_row(value_of_tile_row):
    return {(tile, lane): value_of_tile_row[tile // model.COLS]
            for tile in range(model.TILES) for lane in range(LANES)}


@pytest.mark.parametrize("tile, lane, value, beat, high", [
    (3, 2, 128, 3 * LANES + 2, False),
    (0, 0, -129, 0, False),
    (11, 4, -129, 3 * LANES + 4, True),
    (8, LANES - 1, 200, LANES - 1, True),
    (7, LANES - 1, 128, BEATS - 1, False),
    (15, LANES - 1, -16000, BEATS - 1, True),
])
def test_one_clipped_row_saturates_pass(tile, lane, value, beat, high):
    # every other row sits on an edge that does not clip
    values = every_row({0: 127, 1: -128})
    values[(tile, lane)] = value
    windows, weights = valued_pass(values)

    result = model.engine_pass(PASS_LEN, 1, 0, windows, weights)

    assert result.saturated
    assert not result.marked
    assert result.rows[(tile, lane)] == value
    clipped = [key for key, total in result.rows.items() if model.saturates(total, 1, 0)]
    assert clipped == [(tile, lane)]

    # the port still carries the clipped value, with nothing to show the clip
    clipped_byte = 0x7F if value > 0 else 0x80
    data = result.beats[beat].data
    assert (data >> 8 if high else data) & 0xFF == clipped_byte
    assert [item.last for item in result.beats] == [False] * (BEATS - 1) + [True]


@pytest.mark.parametrize("values, scale, shift", [
    ({0: 0, 1: 0}, 1, 0),
    ({0: 127, 1: -128}, 1, 0),
    ({0: 254, 1: -257}, 1, 1),
    ({0: 127 * 16, 1: -513 * 4}, 1, 4),
    ({0: 16000, 1: -16000}, 0, 0),
])
def test_pass_without_clipped_row(values, scale, shift):
    windows, weights = valued_pass(every_row(values))
    result = model.engine_pass(PASS_LEN, scale, shift, windows, weights)
    assert not result.saturated
    assert not any(model.saturates(total, scale, shift) for total in result.rows.values())


def test_rounding_to_128_saturates_pass():
    values = every_row({0: 254, 1: -257})
    values[(5, 3)] = 255
    windows, weights = valued_pass(values)

    result = model.engine_pass(PASS_LEN, 1, 1, windows, weights)

    assert result.saturated
    assert model.unpack_beat(result.beats[5 * LANES + 3].data) == (127, -128)


def test_saturation_is_kept_for_each_pass():
    clipped_windows, clipped_weights = valued_pass({(9, 1): 300})
    plain_windows, plain_weights = valued_pass({(9, 1): 100})
    engine = model.EngineModel()

    first = engine.run_pass(PASS_LEN, 1, 0, clipped_windows, clipped_weights)
    second = engine.run_pass(PASS_LEN, 1, 0, plain_windows, plain_weights)
    engine.stray_beat(9)
    third = engine.run_pass(PASS_LEN, 1, 0, clipped_windows, clipped_weights)

    # a marked row still counts, and marks and saturation are independent
    assert (first.saturated, first.marked) == (True, False)
    assert (second.saturated, second.marked) == (False, False)
    assert (third.saturated, third.marked) == (True, True)


# golden files
def test_golden_files_match_model():
    path = ROOT / "tests" / "cases" / "gen_golden.py"
    spec = importlib.util.spec_from_file_location("gen_golden", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)

    files = generator.generate()
    for name, text in files.items():
        assert (path.parent / name).read_text() == text, name
