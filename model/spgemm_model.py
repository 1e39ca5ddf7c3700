# SpGEMM engine reference model

TILE = 16
LANES = 8
VALUE_LINES = 256
C_BEATS = 2 * TILE
CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000

A_HEADER = "a"
B_HEADER = "b"


# BF16 and FP32 fields

def bf16_fields(value):
    sign = (value >> 15) & 1
    exponent = (value >> 7) & 0xFF
    mantissa = value & 0x7F
    return sign, exponent, mantissa


def fp32_fields(value):
    sign = (value >> 31) & 1
    exponent = (value >> 23) & 0xFF
    mantissa = value & 0x7FFFFF
    return sign, exponent, mantissa


def fp32_infinity(sign):
    return (sign << 31) | 0x7F800000


def fp32_zero(sign):
    return sign << 31


def bf16_to_fp32(value):
    sign, exponent, mantissa = bf16_fields(value)

    # Flush subnormals to a zero of the same sign
    if exponent == 0:
        return fp32_zero(sign)
    return value << 16


def is_nan32(value):
    _, exponent, mantissa = fp32_fields(value)
    return exponent == 0xFF and mantissa != 0


def is_inf32(value):
    _, exponent, mantissa = fp32_fields(value)
    return exponent == 0xFF and mantissa == 0


def is_zero32(value):
    return fp32_fields(value)[1] == 0


# Rounding of an exact value to FP32

def round_to_fp32(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to FP32 with round to nearest even.

    The magnitude is a positive integer. A result below 2**-126 is flushed to a
    zero with the given sign, an exponent above 127 gives a signed infinity.
    """
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        scale += shift
        if kept >> 24:
            kept >>= 1
            scale += 1
    else:
        kept = magnitude << (24 - width)
        scale -= 24 - width

    # The leading bit of kept has weight 2**(scale + 23)
    exponent = scale + 23
    if exponent > 127:
        return fp32_infinity(sign)
    if exponent < -126:
        return fp32_zero(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


# BF16 product rounded to FP32

def bf16_mul(a, b):
    a32 = bf16_to_fp32(a)
    b32 = bf16_to_fp32(b)
    sign = ((a32 ^ b32) >> 31) & 1

    # Special operands
    if is_nan32(a32) or is_nan32(b32):
        return CANONICAL_NAN
    if is_inf32(a32) or is_inf32(b32):
        if is_zero32(a32) or is_zero32(b32):
            return CANONICAL_NAN
        return fp32_infinity(sign)
    if is_zero32(a32) or is_zero32(b32):
        return fp32_zero(sign)

    # Exact product of the two 8-bit significands
    _, a_exponent, a_mantissa = fp32_fields(a32)
    _, b_exponent, b_mantissa = fp32_fields(b32)
    magnitude = ((1 << 23) | a_mantissa) * ((1 << 23) | b_mantissa)
    scale = (a_exponent - 150) + (b_exponent - 150)
    return round_to_fp32(sign, magnitude, scale)


# FP32 add

def fp32_add(a, b):
    # Flush subnormal operands
    if fp32_fields(a)[1] == 0:
        a = fp32_zero(a >> 31)
    if fp32_fields(b)[1] == 0:
        b = fp32_zero(b >> 31)

    # Special operands
    if is_nan32(a) or is_nan32(b):
        return CANONICAL_NAN
    if is_inf32(a) and is_inf32(b):
        if (a ^ b) >> 31:
            return CANONICAL_NAN
        return a
    if is_inf32(a):
        return a
    if is_inf32(b):
        return b
    if is_zero32(a) and is_zero32(b):
        return fp32_zero((a >> 31) & (b >> 31))
    if is_zero32(a):
        return b
    if is_zero32(b):
        return a

    # Exact sum on a common scale
    terms = []
    for value in (a, b):
        sign, exponent, mantissa = fp32_fields(value)
        significand = (1 << 23) | mantissa
        terms.append((-significand if sign else significand, exponent - 150))
    low = min(scale for _, scale in terms)
    total = sum(significand << (scale - low) for significand, scale in terms)
    if total == 0:
        return POSITIVE_ZERO
    return round_to_fp32(1 if total < 0 else 0, abs(total), low)


# Beats and tiles

class Beat:
    __slots__ = ("data", "last", "user")

    def __init__(self, data, last=0, user=0):
        self.data = data
        self.last = last
        self.user = user

    def __repr__(self):
        return "Beat(last=%d, user=%d, data=%064x)" % (self.last, self.user, self.data)


def empty_tile():
    return [None] * (TILE * TILE)


def tile_occupancy(tile):
    bits = 0
    for index, value in enumerate(tile):
        if value is not None:
            bits |= 1 << index
    return bits


def tile_nonzeros(tile):
    return [(index, value) for index, value in enumerate(tile) if value is not None]


def value_lines(count):
    return (count + TILE - 1) // TILE


def tile_beats(tile):
    beats = [Beat(tile_occupancy(tile))]
    values = [value for _, value in tile_nonzeros(tile)]
    for line in range(value_lines(len(values))):
        data = 0
        for position, value in enumerate(values[line * TILE:(line + 1) * TILE]):
            data |= (value & 0xFFFF) << (16 * position)
        beats.append(Beat(data))
    return beats


# Packet builders

def tile_bitmap(tiles):
    bits = 0
    for k in tiles:
        bits |= 1 << k
    return bits


def build_a_packet(i, columns, tiles, restart=False):
    """A tile-row i paired with `columns` B tile-columns; tiles maps k to a tile."""
    header = tile_bitmap(tiles) | ((i & 0xFFFF) << 64) | ((columns & 0xFFFF) << 80)
    beats = [Beat(header, user=int(restart))]
    for k in sorted(tiles):
        beats.extend(tile_beats(tiles[k]))
    beats[-1].last = 1
    return beats


def build_b_packet(j, tiles, restart=False):
    header = tile_bitmap(tiles) | ((j & 0xFFFF) << 64)
    beats = [Beat(header, user=int(restart))]
    for k in sorted(tiles):
        beats.extend(tile_beats(tiles[k]))
    beats[-1].last = 1
    return beats


def cut_packet(beats, length):
    """Send only the first `length` beats, with tlast on the last of them."""
    cut = [Beat(beat.data, 0, beat.user) for beat in beats[:length]]
    cut[-1].last = 1
    return cut


def drop_last(beats, extra):
    """Clear tlast on the expected last beat and append `extra` beats, tlast on the final one."""
    kept = [Beat(beat.data, 0, beat.user) for beat in beats]
    kept.extend(Beat(data) for data in extra)
    kept[-1].last = 1
    return kept


# Stream parser

class Packet:
    def __init__(self, kind, header):
        self.kind = kind
        self.bitmap = header & ((1 << 64) - 1)
        self.index = (header >> 64) & 0xFFFF
        self.columns = (header >> 80) & 0xFFFF if kind == A_HEADER else 0
        self.tiles = {}
        self.error = False

    def expected_tiles(self):
        return [k for k in range(64) if (self.bitmap >> k) & 1]


def decode_tile(occupancy, lines):
    tile = empty_tile()
    position = 0
    for index in range(TILE * TILE):
        if (occupancy >> index) & 1:
            line = lines[position // TILE]
            tile[index] = (line >> (16 * (position % TILE))) & 0xFFFF
            position += 1
    return tile


def parse_stream(beats, kind):
    """Split one input stream into packets as the engine sees them.

    The stream starts in the state after reset, so beats are discarded up to
    the first beat with tuser = 1. A packet that the stream does not finish
    is left out, because the engine would still be waiting for it.
    """
    packets = []
    position = 0
    count = len(beats)

    # Find the restart marker
    while position < count and not beats[position].user:
        position += 1

    while position < count:
        header = beats[position]
        position += 1
        packet = Packet(kind, header.data)
        ended = bool(header.last)
        expected = packet.expected_tiles()
        if ended and expected:
            packet.error = True
        complete = True

        # Collect tiles in ascending k
        for number, k in enumerate(expected):
            if ended:
                break
            if position >= count:
                complete = False
                break
            occupancy_beat = beats[position]
            position += 1
            occupancy = occupancy_beat.data
            needed = value_lines(bin(occupancy).count("1"))
            is_final_tile = number == len(expected) - 1
            lines = []
            if occupancy_beat.last and (needed or not is_final_tile):
                ended = True
                packet.error = True
                break
            for line in range(needed):
                if position >= count:
                    complete = False
                    break
                beat = beats[position]
                position += 1
                lines.append(beat.data)
                if beat.last and (line < needed - 1 or not is_final_tile):
                    ended = True
                    packet.error = True
                    break
            if not complete:
                break
            if len(lines) == needed:
                packet.tiles[k] = decode_tile(occupancy, lines)
                if is_final_tile:
                    ended = bool(beats[position - 1].last)
            if ended:
                break

        if not complete:
            break

        # Discard up to tlast when the expected last beat lacked it
        if not ended:
            packet.error = True
            while position < count and not beats[position].last:
                position += 1
            if position >= count:
                break
            position += 1

        # Tiles that never arrived are present and empty
        for k in expected:
            packet.tiles.setdefault(k, empty_tile())
        packets.append(packet)
    return packets


def apply_capacity(packet):
    """Take as empty the first A tile whose value lines pass line 256, and every later one."""
    used = 0
    full = False
    for k in packet.expected_tiles():
        needed = value_lines(len(tile_nonzeros(packet.tiles[k])))
        if not full and used + needed > VALUE_LINES:
            full = True
            packet.error = True
        if full:
            packet.tiles[k] = empty_tile()
        else:
            used += needed


# Engine

class Result:
    def __init__(self):
        self.c_beats = []
        self.products = 0
        self.a_rows = 0
        self.c_tiles = 0
        self.errors = 0
        self.pairs = []

    @property
    def compute_beats(self):
        return self.products // LANES


def multiply_tiles(accumulator, a_tile, b_tile):
    beats = 0
    for index, a_value in tile_nonzeros(a_tile):
        row, inner = divmod(index, TILE)
        for half in range(2):
            for lane in range(LANES):
                column = half * LANES + lane
                b_value = b_tile[inner * TILE + column]
                product = bf16_mul(a_value, 0 if b_value is None else b_value)
                accumulator[row][column] = fp32_add(accumulator[row][column], product)
            beats += 1
    return beats


def c_tile_beats(accumulator, error, i, j):
    user = (int(error) << 32) | ((i & 0xFFFF) << 16) | (j & 0xFFFF)
    beats = []
    for row in range(TILE):
        for half in range(2):
            data = 0
            for lane in range(LANES):
                data |= accumulator[row][half * LANES + lane] << (32 * lane)
            beats.append(Beat(data, int(row == TILE - 1 and half == 1), user))
    return beats


def run_engine(a_beats, b_beats):
    """Return the expected C beats and counters for the two input streams."""
    result = Result()
    a_packets = parse_stream(a_beats, A_HEADER)
    b_packets = parse_stream(b_beats, B_HEADER)
    for packet in a_packets:
        apply_capacity(packet)
    result.errors = sum(packet.error for packet in a_packets + b_packets)

    b_next = 0
    for a_packet in a_packets:
        if b_next + a_packet.columns > len(b_packets):
            break
        for b_packet in b_packets[b_next:b_next + a_packet.columns]:
            accumulator = [[POSITIVE_ZERO] * TILE for _ in range(TILE)]
            beats = 0
            for k in range(64):
                if (a_packet.bitmap >> k) & (b_packet.bitmap >> k) & 1:
                    beats += multiply_tiles(accumulator, a_packet.tiles[k], b_packet.tiles[k])
            error = a_packet.error or b_packet.error
            result.c_beats.extend(c_tile_beats(accumulator, error, a_packet.index, b_packet.index))
            result.products += beats * LANES
            result.c_tiles += 1
            result.pairs.append((a_packet.index, b_packet.index, beats, error))
        b_next += a_packet.columns
        result.a_rows += 1
    return result
