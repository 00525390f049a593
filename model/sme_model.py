# Juneberry-SME reference model

import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parents[1] / "rtl" / "sme_pkg.sv"

# fixed shape
ROWS = 2
COLS = 8
TILES = ROWS * COLS
SLOTS = 4
SLOT_BITS = 12
LANE_WEIGHT_BITS = SLOTS * SLOT_BITS
WINDOW_BYTES = 16
WINDOW_BITS = 8 * WINDOW_BYTES
ACC_BITS = 32
SUM_BITS = 18

# requantizer limits
SCALE_MAX = (1 << 16) - 1
SHIFT_MAX = 47
INT8_MIN = -128
INT8_MAX = 127

# pass length limits
PASS_LEN_MIN = 64
PASS_LEN_MAX = 256


def read_package(path=PACKAGE_PATH):
    """Return the integer-literal localparams of the package as a dict."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise RuntimeError(f"cannot read package {path}: {error}") from error

    # Drop comments first so that a commented-out line is never taken.
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)

    pattern = r"localparam\s+(?:int\s+(?:unsigned\s+)?)?(\w+)\s*=\s*(\d+)\s*;"
    return {name: int(value) for name, value in re.findall(pattern, text)}


def read_lanes(path=PACKAGE_PATH):
    """Return LANES from the package, raising RuntimeError if it is missing."""
    parameters = read_package(path)
    if "LANES" not in parameters:
        raise RuntimeError(f"no integer localparam LANES in {path}")

    lanes = parameters["LANES"]
    if not 1 <= lanes <= 16:
        raise RuntimeError(f"LANES = {lanes} in {path} is out of range")

    # check the sizes this model fixes
    fixed = {"SLOTS": SLOTS, "SLOT_BITS": SLOT_BITS, "ROWS": ROWS, "COLS": COLS,
             "WIN_BYTES": WINDOW_BYTES, "ACC_BITS": ACC_BITS, "SUM_BITS": SUM_BITS}
    for name, value in fixed.items():
        if name in parameters and parameters[name] != value:
            raise RuntimeError(f"{name} = {parameters[name]} in {path}, model expects {value}")

    return lanes


LANES = read_lanes()
TILE_WEIGHT_BITS = LANES * LANE_WEIGHT_BITS
BEATS = COLS * LANES


# integer helpers
def to_signed(value, bits):
    """Interpret the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(name, value, low, high):
    if not isinstance(value, int) or isinstance(value, bool):
        raise TypeError(f"{name} must be an int, got {type(value).__name__}")
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


# requantizer
def requantize_rounded(x, scale, shift):
    """Round-half-to-even(x * scale / 2**shift), before saturation."""
    check_range("x", x, -(1 << 31), (1 << 31) - 1)
    check_range("scale", scale, 0, SCALE_MAX)
    check_range("shift", shift, 0, SHIFT_MAX)

    product = x * scale
    quotient = product >> shift
    remainder = product - (quotient << shift)

    # round the remainder, ties to the even quotient
    if shift > 0:
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1

    return quotient


def requantize(x, scale, shift):
    """Saturate round-half-to-even(x * scale / 2**shift) to INT8."""
    return max(INT8_MIN, min(INT8_MAX, requantize_rounded(x, scale, shift)))


def saturates(x, scale, shift):
    """True when the rounded value lies outside INT8 and is clipped.

    Rounding comes first, so 127.5 rounds to 128 and saturates, while
    -128.5 rounds to -128 and does not.
    """
    rounded = requantize_rounded(x, scale, shift)
    return not INT8_MIN <= rounded <= INT8_MAX


# window packing
def pack_window(activations):
    """Pack 16 signed bytes into a 128-bit word, byte i at bits 8i+7:8i."""
    if len(activations) != WINDOW_BYTES:
        raise ValueError(f"a window holds {WINDOW_BYTES} bytes, got {len(activations)}")

    word = 0
    for index, value in enumerate(activations):
        check_range(f"activation {index}", value, INT8_MIN, INT8_MAX)
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_window(word):
    """Return the 16 signed bytes of a 128-bit window word."""
    check_range("window", word, 0, (1 << WINDOW_BITS) - 1)
    return [to_signed(word >> (8 * index), 8) for index in range(WINDOW_BYTES)]


def window_bytes(window):
    """Accept a window as a 128-bit int or as 16 signed bytes."""
    if isinstance(window, int):
        return unpack_window(window)
    activations = list(window)
    pack_window(activations)
    return activations


# weight slice packing
def pack_slice(lanes):
    """Pack LANES lists of 4 (value, position) pairs into one tile slice."""
    if len(lanes) != LANES:
        raise ValueError(f"a slice holds {LANES} lanes, got {len(lanes)}")

    word = 0
    for lane, slots in enumerate(lanes):
        if len(slots) != SLOTS:
            raise ValueError(f"lane {lane} holds {SLOTS} slots, got {len(slots)}")
        for slot, (value, position) in enumerate(slots):
            check_range(f"lane {lane} slot {slot} value", value, INT8_MIN, INT8_MAX)
            check_range(f"lane {lane} slot {slot} position", position, 0, WINDOW_BYTES - 1)
            field = (position << 8) | (value & 0xFF)
            word |= field << (LANE_WEIGHT_BITS * lane + SLOT_BITS * slot)
    return word


def unpack_slice(word):
    """Return LANES lists of 4 (value, position) pairs from a tile slice."""
    check_range("slice", word, 0, (1 << TILE_WEIGHT_BITS) - 1)

    lanes = []
    for lane in range(LANES):
        slots = []
        for slot in range(SLOTS):
            field = word >> (LANE_WEIGHT_BITS * lane + SLOT_BITS * slot)
            slots.append((to_signed(field, 8), (field >> 8) & 0xF))
        lanes.append(slots)
    return lanes


def slice_lanes(weights):
    """Accept a slice as an int of 48 bits a lane or as already unpacked lanes."""
    if isinstance(weights, int):
        return unpack_slice(weights)
    lanes = [list(slots) for slots in weights]
    pack_slice(lanes)
    return lanes


# result beat packing
def pack_beat(row0, row1):
    """Pack two INT8 results into res_data, row 2n low and row 2n+1 high."""
    check_range("row0", row0, INT8_MIN, INT8_MAX)
    check_range("row1", row1, INT8_MIN, INT8_MAX)
    return ((row1 & 0xFF) << 8) | (row0 & 0xFF)


def unpack_beat(data):
    """Return the two INT8 results (row 2n, row 2n+1) of res_data."""
    check_range("res_data", data, 0, 0xFFFF)
    return to_signed(data, 8), to_signed(data >> 8, 8)


# array indexing
def tile_index(row, column):
    return COLS * row + column


def beat_source(beat):
    """Return ((tile, lane) of the low byte, (tile, lane) of the high byte)."""
    check_range("beat", beat, 0, BEATS - 1)
    column, lane = divmod(beat, LANES)
    return (tile_index(0, column), lane), (tile_index(1, column), lane)


# lane arithmetic
def window_sum(activations, slots):
    """Sum of the four value * selected activation products of one window."""
    return sum(value * activations[position] for value, position in slots)


def row_result(windows, lane_weights, aligned=None):
    """INT32 result of one row over a pass.

    lane_weights[j] holds the four (value, position) pairs of window j.
    A window with aligned[j] false adds nothing.
    """
    if len(lane_weights) != len(windows):
        raise ValueError("one set of lane weights is needed for every window")
    if aligned is None:
        aligned = [True] * len(windows)

    total = 0
    for window, slots, window_aligned in zip(windows, lane_weights, aligned):
        if window_aligned:
            total += window_sum(window_bytes(window), slots)
    return to_signed(total, ACC_BITS)


# pass result
@dataclass(frozen=True)
class Beat:
    data: int
    last: bool
    marked: bool


@dataclass(frozen=True)
class PassResult:
    beats: list
    rows: dict
    marked: bool
    saturated: bool = False


class EngineModel:
    """Pass-level model that keeps the alignment marks carried between passes.

    A tile's weight beat with no window (a stray beat) marks every lane of
    that tile. One that arrives after a pass's last window marks the next
    pass, because the lane's mark is cleared only by a last window or by
    reset, never by first.
    """

    def __init__(self):
        self.pending = [False] * TILES

    def reset(self):
        self.pending = [False] * TILES

    def stray_beat(self, tile):
        """Record a weight beat for tile with no window, outside any pass."""
        check_range("tile", tile, 0, TILES - 1)
        self.pending[tile] = True

    def run_pass(self, pass_len, scale, shift, windows, weights, aligned=None, stray=()):
        """Run one pass and return its 8 * LANES beats in port order.

        weights[j][t] is the slice of tile t that arrives with window j.
        aligned[j][t] false means that window j found no weight beat at
        tile t (its slice is then ignored). stray lists tiles that had a
        weight beat without a window inside this pass, before its last
        window.

        saturated in the result is true when any row of the pass, in
        either tile row, was clipped to INT8. Such a pass sets STATUS.sat
        when it completes.
        """
        check_range("pass_len", pass_len, PASS_LEN_MIN, PASS_LEN_MAX)
        check_range("scale", scale, 0, SCALE_MAX)
        check_range("shift", shift, 0, SHIFT_MAX)
        if len(windows) != pass_len:
            raise ValueError(f"pass_len {pass_len} but {len(windows)} windows")
        if len(weights) != pass_len:
            raise ValueError(f"pass_len {pass_len} but {len(weights)} weight sets")
        if aligned is None:
            aligned = [[True] * TILES for _ in range(pass_len)]
        if len(aligned) != pass_len or any(len(flags) != TILES for flags in aligned):
            raise ValueError(f"aligned needs {TILES} flags for each of {pass_len} windows")

        activations = [window_bytes(window) for window in windows]

        # accumulate every tile and lane
        sums = {(tile, lane): 0 for tile in range(TILES) for lane in range(LANES)}
        marks = list(self.pending)
        for tile in stray:
            check_range("stray tile", tile, 0, TILES - 1)
            marks[tile] = True

        for window, (window_activations, slices) in enumerate(zip(activations, weights)):
            if len(slices) != TILES:
                raise ValueError(f"window {window} needs {TILES} slices, got {len(slices)}")
            for tile in range(TILES):
                if not aligned[window][tile]:
                    marks[tile] = True
                    continue
                for lane, slots in enumerate(slice_lanes(slices[tile])):
                    sums[(tile, lane)] += window_sum(window_activations, slots)

        rows = {key: to_signed(total, ACC_BITS) for key, total in sums.items()}

        # requantize and order the beats
        beats = []
        for beat in range(BEATS):
            (tile0, lane0), (tile1, lane1) = beat_source(beat)
            low = requantize(rows[(tile0, lane0)], scale, shift)
            high = requantize(rows[(tile1, lane1)], scale, shift)
            beats.append(Beat(pack_beat(low, high), beat == BEATS - 1, marks[tile0] or marks[tile1]))

        # flag a clipped row of either tile row
        saturated = any(saturates(total, scale, shift) for total in rows.values())

        self.pending = [False] * TILES
        return PassResult(beats, rows, any(beat.marked for beat in beats), saturated)


def engine_pass(pass_len, scale, shift, windows, weights, aligned=None, stray=()):
    """Run one pass on an engine just out of reset."""
    return EngineModel().run_pass(pass_len, scale, shift, windows, weights, aligned, stray)
