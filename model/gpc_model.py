# Severn-GPC reference model

import argparse
import math
import os
import sys

# Keep BLAS to one thread, since the model uses no matrix products
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

RASTER_WIDTH = 320
RASTER_HEIGHT = 128
RASTER_WORDS_PER_ROW = 20
RASTER_BANKS = 5
BANK_WORDS = 512

MIRRORS = 1152
LANES = 4
BAND_ROWS = 288
BLOCKS = MIRRORS // 64
PLANES = 8
TILE = 9
MAP_WORDS = 256
STREAM_WORDS = 2048
WORDS_PER_BAND = BAND_ROWS * BLOCKS * PLANES

SCALE_LIMIT = 512
SY_LIMIT = (1 << 18) - 1
RECIPROCAL_NUMERATOR = 1 << 28

CRC_POLYNOMIAL = 0x04C11DB7
CRC_INITIAL = 0xFFFFFFFF
SIGNATURE_BITS = 84

DEFAULT_REGS = {
    "HORIZON": -3200,
    "PITCH_GAIN": 256,
    "K_Y": 1591,
    "Y_OFFSET": 288,
    "K_X": 135,
    "X_CENTER": 40960,
}

REGISTER_ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "LANE_CTRL": 0x00C,
    "FIELD_LENGTH": 0x010,
    "HORIZON": 0x014,
    "PITCH_GAIN": 0x018,
    "K_Y": 0x01C,
    "Y_OFFSET": 0x020,
    "K_X": 0x024,
    "X_CENTER": 0x028,
    "PITCH": 0x02C,
    "FIELD_COUNT": 0x030,
}

REGISTER_WIDTH = {
    "HORIZON": 16,
    "PITCH_GAIN": 16,
    "K_Y": 16,
    "Y_OFFSET": 16,
    "K_X": 16,
    "X_CENTER": 18,
}

DESCRIPTOR_COUNT = 16
DESCRIPTOR_FIELDS = ("anchor_x", "anchor_y", "type", "heading", "length", "width")

TYPE_NONE = 0
TYPE_BAR = 1
TYPE_ARROW = 2
TYPE_CHEVRON = 3

COVERAGE_BY_COUNT = (0, 4, 8, 12, 15)

SAMPLE_OFFSETS = {
    2: (-64, 64),
    3: (-85, 0, 85),
    4: (-96, -32, 32, 96),
    5: (-102, -51, 0, 51, 102),
    6: (-107, -64, -21, 21, 64, 107),
}

SAMPLE_WEIGHT = {2: 2048, 3: 1365, 4: 1024, 5: 819, 6: 683}

# Build heading tables
_C_QUARTER = (128, 127, 126, 122, 118, 113, 106, 99, 91, 81, 71, 60, 49, 37, 25, 13, 0)
C = [0] * 64
for _h in range(64):
    if _h <= 16:
        C[_h] = _C_QUARTER[_h]
    elif _h <= 32:
        C[_h] = -_C_QUARTER[32 - _h]
    else:
        C[_h] = C[64 - _h]
S = [C[(_h - 16) % 64] for _h in range(64)]


def descriptor_tuple(descriptor):
    """Return (anchor_x, anchor_y, type, heading, length, width) from a dict or tuple."""
    if isinstance(descriptor, dict):
        return tuple(int(descriptor[name]) for name in DESCRIPTOR_FIELDS)
    return tuple(int(value) for value in descriptor)


def descriptor_registers(descriptor):
    """Return the (DESC_POS, DESC_SHAPE) register values of one descriptor."""
    anchor_x, anchor_y, kind, heading, length, width = descriptor_tuple(descriptor)
    position = (anchor_x & 0x1FF) | ((anchor_y & 0x7F) << 16)
    shape = (kind & 0x3) | ((heading & 0x3F) << 2) | ((length & 0x7F) << 8) | ((width & 0x3F) << 16)
    return position, shape


def _symbol_vertices(kind, length, width):
    if length == 0 or width == 0:
        return []
    if kind == TYPE_BAR:
        return [[(0, -2 * width), (4 * length, -2 * width), (4 * length, 2 * width), (0, 2 * width)]]
    if kind == TYPE_ARROW:
        shaft = [(0, -width), (2 * length, -width), (2 * length, width), (0, width)]
        head = [(2 * length, -2 * width), (4 * length, 0), (4 * length, 0), (2 * length, 2 * width)]
        return [shaft, head]
    if kind == TYPE_CHEVRON:
        right = [(0, -2 * width), (2 * length, -2 * width), (4 * length, 0), (2 * length, 0)]
        left = [(0, 2 * width), (2 * length, 0), (4 * length, 0), (2 * length, 2 * width)]
        return [right, left]
    return []


def primitives(descriptor):
    """Return the descriptor's primitives, each four (X, Y) vertices in quarter pixels."""
    anchor_x, anchor_y, kind, heading, length, width = descriptor_tuple(descriptor)
    cosine = C[heading]
    sine = S[heading]
    result = []
    for shape in _symbol_vertices(kind, length, width):
        vertices = []
        for a, b in shape:
            x = 4 * anchor_x + ((a * cosine - b * sine) >> 7)
            y = 4 * anchor_y + ((a * sine + b * cosine) >> 7)
            vertices.append((x, y))
        result.append(vertices)
    return result


# Sample points of every pixel, quarter pixels
_SAMPLE_X = (4 * np.arange(RASTER_WIDTH, dtype=np.int64))[None, :, None] + np.array([1, 3, 1, 3], dtype=np.int64)
_SAMPLE_Y = (4 * np.arange(RASTER_HEIGHT, dtype=np.int64))[:, None, None] + np.array([1, 1, 3, 3], dtype=np.int64)


def primitive_coverage(vertices):
    """Return the uint8 [128][320] coverage of one primitive."""
    inside = np.ones((RASTER_HEIGHT, RASTER_WIDTH, 4), dtype=bool)
    for i in range(4):
        xi, yi = vertices[i]
        xj, yj = vertices[(i + 1) % 4]
        edge = (xj - xi) * (_SAMPLE_Y - yi) - (yj - yi) * (_SAMPLE_X - xi)
        inside &= edge >= 0
    count = inside.sum(axis=2)
    return np.array(COVERAGE_BY_COUNT, dtype=np.uint8)[count]


def rasterize(descriptors):
    """Return the uint8 [128][320] raster of a descriptor set."""
    raster = np.zeros((RASTER_HEIGHT, RASTER_WIDTH), dtype=np.uint8)
    for descriptor in descriptors:
        for vertices in primitives(descriptor):
            np.maximum(raster, primitive_coverage(vertices), out=raster)
    return raster


def raster_banks(raster):
    """Return the five raster banks of a [128][320] raster, each 512 64-bit words."""
    nibbles = np.asarray(raster, dtype=np.uint64).reshape(RASTER_HEIGHT, RASTER_WORDS_PER_ROW, 16)
    shifts = (4 * np.arange(16, dtype=np.uint64))
    words = np.bitwise_or.reduce(nibbles << shifts, axis=2)
    banks = [[0] * BANK_WORDS for _ in range(RASTER_BANKS)]
    for y in range(RASTER_HEIGHT):
        for w in range(RASTER_WORDS_PER_ROW):
            banks[w % RASTER_BANKS][4 * y + w // RASTER_BANKS] = int(words[y, w])
    return banks


def horizon(regs, pitch):
    """Return the field's horizon H, signed q4 mirror rows."""
    value = regs["HORIZON"] + ((pitch * regs["PITCH_GAIN"]) >> 12)
    return max(-(1 << 17), min((1 << 17) - 1, value))


def reciprocal(denominator):
    return RECIPROCAL_NUMERATOR // denominator


def row_params(v, H, regs):
    """Return (blank, SY, SCALE, X0) of mirror row v; the last three are 0 on a blank row."""
    denominator = 16 * v + 8 - H
    if denominator <= 0:
        return True, 0, 0, 0
    r = reciprocal(denominator)
    sy = min((regs["K_Y"] * r) >> 16, SY_LIMIT) - regs["Y_OFFSET"]
    scale = min((regs["K_X"] * r) >> 16, SCALE_LIMIT)
    x0 = regs["X_CENTER"] - 576 * scale
    return False, sy, scale, x0


def bilinear(raster, xs, sy):
    """Return the bilinear value V of a sample at q8 column xs on q4 source row sy."""
    # Pad the raster with zeros, then clamp every off-raster coordinate onto the padding
    padded = np.zeros((RASTER_HEIGHT + 2, RASTER_WIDTH + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = np.asarray(raster)
    flat = padded.reshape(-1)
    xs = np.asarray(xs, dtype=np.int64)
    sy = np.asarray(sy, dtype=np.int64)
    x0 = xs >> 8
    fx = (xs >> 4) & 15
    y0 = sy >> 4
    fy = sy & 15
    left = np.clip(x0, -1, RASTER_WIDTH) + 1
    right = np.clip(x0 + 1, -1, RASTER_WIDTH) + 1
    upper = (np.clip(y0, -1, RASTER_HEIGHT) + 1) * (RASTER_WIDTH + 2)
    lower = (np.clip(y0 + 1, -1, RASTER_HEIGHT) + 1) * (RASTER_WIDTH + 2)
    top = flat[upper + left] * (16 - fx) + flat[upper + right] * fx
    bottom = flat[lower + left] * (16 - fx) + flat[lower + right] * fx
    return top * (16 - fy) + bottom * fy


def band_coverage(raster, regs, H, band, samples):
    """Return the int64 [288][1152] mirror coverage c of a band, and its blank-row flags."""
    raster = np.asarray(raster, dtype=np.uint8)
    rows = range(BAND_ROWS * band, BAND_ROWS * band + BAND_ROWS)
    params = [row_params(v, H, regs) for v in rows]
    blank_rows = np.array([p[0] for p in params], dtype=bool)
    sy = np.array([p[1] for p in params], dtype=np.int64)[:, None, None]
    scale = np.array([p[2] for p in params], dtype=np.int64)[:, None, None]
    x0 = np.array([p[3] for p in params], dtype=np.int64)[:, None, None]
    offsets = np.array(SAMPLE_OFFSETS[samples], dtype=np.int64)[None, None, :]
    mirrors = np.arange(MIRRORS, dtype=np.int64)[None, :, None]

    # Sample every mirror
    xs = x0 + mirrors * scale + ((scale * offsets) >> 8)
    values = bilinear(raster, xs, sy)
    total = values.sum(axis=2) * SAMPLE_WEIGHT[samples]
    coverage = np.minimum(15, (total + (1 << 19)) >> 20)
    coverage[blank_rows, :] = 0
    return coverage, blank_rows


def map_tiles(map_words):
    """Return the int64 [32][128] attenuation tiles of 256 map words."""
    words = np.array([int(w) for w in map_words], dtype=np.uint64)
    shifts = 4 * np.arange(16, dtype=np.uint64)
    nibbles = ((words[:, None] >> shifts) & np.uint64(15)).astype(np.int64)
    return nibbles.reshape(BAND_ROWS // TILE, 128)


def band_intensity(raster, regs, H, band, map_words, blank, samples):
    """Return the int64 [288][1152] mirror intensity I of a band."""
    if blank:
        return np.zeros((BAND_ROWS, MIRRORS), dtype=np.int64)
    coverage, _ = band_coverage(raster, regs, H, band, samples)
    return intensity_from_coverage(coverage, map_words)


def intensity_from_coverage(coverage, map_words):
    """Return the int64 [288][1152] mirror intensity I from coverage and map words."""
    tiles = map_tiles(map_words)
    attenuation = np.repeat(np.repeat(tiles, TILE, axis=0), TILE, axis=1)[:, :MIRRORS]
    return coverage * attenuation


def band_words(intensity, band):
    """Return (tags, data) uint64 arrays of a band's words in emission order."""
    intensity = np.asarray(intensity, dtype=np.int64).reshape(BAND_ROWS, BLOCKS, 64)
    planes = ((intensity[:, :, None, :] >> np.arange(PLANES)[None, None, :, None]) & 1).astype(np.uint8)
    packed = np.packbits(planes, axis=3, bitorder="little")
    data = packed.reshape(-1, 8).copy().view("<u8").reshape(-1).astype(np.uint64)
    rows = np.arange(BAND_ROWS * band, BAND_ROWS * band + BAND_ROWS, dtype=np.uint64)[:, None, None]
    blocks = np.arange(BLOCKS, dtype=np.uint64)[None, :, None]
    plane = np.arange(PLANES, dtype=np.uint64)[None, None, :]
    tags = (plane << np.uint64(17)) | (rows << np.uint64(6)) | blocks
    return tags.reshape(-1), data


def render_band(raster, regs, H, band, map_words, blank, samples):
    """Return the band's words as a list of (tag, data) in emission order."""
    intensity = band_intensity(raster, regs, H, band, map_words, blank, samples)
    tags, data = band_words(intensity, band)
    return list(zip(tags.tolist(), data.tolist()))


def lane_map_words(stream_words):
    """Return four lists of 256 64-bit map words from 2048 mask stream words."""
    if len(stream_words) != STREAM_WORDS:
        raise ValueError("a map has 2048 stream words")
    lanes = [[0] * MAP_WORDS for _ in range(LANES)]
    for n, word in enumerate(stream_words):
        lane = n // 512
        address = (n % 512) // 2
        shift = 32 * (n % 2)
        lanes[lane][address] |= (int(word) & 0xFFFFFFFF) << shift
    return lanes


# CRC-32 over 84-bit words
def crc_bits(state, value, bits):
    """Advance the CRC state over the low `bits` bits of value, most significant first."""
    for i in range(bits - 1, -1, -1):
        feedback = ((state >> 31) ^ (value >> i)) & 1
        state = (state << 1) & 0xFFFFFFFF
        if feedback:
            state ^= CRC_POLYNOMIAL
    return state


def _linear_table(columns, offset):
    table = np.zeros(256, dtype=np.uint32)
    for value in range(256):
        accumulated = 0
        for bit in range(8):
            if value >> bit & 1 and offset + bit < len(columns):
                accumulated ^= columns[offset + bit]
        table[value] = accumulated
    return table


# Split each word's step into a state part and a message part, since the CRC is linear over GF(2)
_MESSAGE_COLUMNS = [crc_bits(0, 1 << i, SIGNATURE_BITS) for i in range(SIGNATURE_BITS)]
_STATE_COLUMNS = [crc_bits(1 << i, 0, SIGNATURE_BITS) for i in range(32)]
_MESSAGE_TABLES = [_linear_table(_MESSAGE_COLUMNS, 8 * k) for k in range((SIGNATURE_BITS + 7) // 8)]
_STATE_TABLES = [_linear_table(_STATE_COLUMNS, 8 * k).tolist() for k in range(4)]
ROW_WORDS = BLOCKS * PLANES


def _advance(tables, state):
    t0, t1, t2, t3 = tables
    return t0[state & 0xFF] ^ t1[(state >> 8) & 0xFF] ^ t2[(state >> 16) & 0xFF] ^ t3[state >> 24]


def _message_terms(tags, data):
    message_low = np.asarray(data, dtype=np.uint64)
    message_high = np.asarray(tags, dtype=np.uint64) & np.uint64(0xFFFFF)
    terms = np.zeros(message_low.shape, dtype=np.uint32)
    for k, table in enumerate(_MESSAGE_TABLES):
        if k < 8:
            chunk = (message_low >> np.uint64(8 * k)) & np.uint64(0xFF)
        else:
            chunk = (message_high >> np.uint64(8 * (k - 8))) & np.uint64(0xFF)
        terms ^= table[chunk.astype(np.intp)]
    return terms


def _crc_sequence(terms, state=CRC_INITIAL):
    for term in terms.tolist():
        state = _advance(_STATE_TABLES, state) ^ term
    return state


def _advance_tables(words):
    columns = []
    for i in range(32):
        state = 1 << i
        for _ in range(words):
            state = _advance(_STATE_TABLES, state)
        columns.append(state)
    return [_linear_table(columns, 8 * k) for k in range(4)]


_ROW_TABLES = _advance_tables(ROW_WORDS)
_ROW_START = int(_advance(_ROW_TABLES, CRC_INITIAL))


def _row_terms(terms):
    # Run every row from a zero state side by side, then add the start state's part afterwards
    rows = terms.reshape(-1, ROW_WORDS)
    state = np.zeros(rows.shape[0], dtype=np.uint32)
    state_tables = [np.asarray(table, dtype=np.uint32) for table in _STATE_TABLES]
    for k in range(ROW_WORDS):
        state = _advance(state_tables, state) ^ rows[:, k]
    return state


def signature_arrays(tags, data):
    """Return the CRC-32 of words given as tag and data arrays."""
    terms = _message_terms(tags, data)
    if len(terms) == 0 or len(terms) % ROW_WORDS:
        return _crc_sequence(terms)
    state = CRC_INITIAL
    for row in _row_terms(terms).tolist():
        state = int(_advance(_ROW_TABLES, state)) ^ row
    return state


def signature(words):
    """Return the CRC-32 of (tag, data) words, each 84 bits {tag[19:0], data[63:0]}."""
    tags = np.array([int(tag) for tag, _ in words], dtype=np.uint64)
    data = np.array([int(value) for _, value in words], dtype=np.uint64)
    return signature_arrays(tags, data)


def row_signatures(tags, data):
    """Return one CRC-32 per row of 144 words, each from the initial value."""
    rows = _row_terms(_message_terms(tags, data))
    return (rows ^ np.uint32(_ROW_START)).tolist()


# Self-test
def _selftest_cases():
    raster = np.zeros((RASTER_HEIGHT, RASTER_WIDTH), dtype=np.uint8)
    raster[5, 10] = 4
    raster[5, 11] = 8
    raster[6, 10] = 12
    raster[6, 11] = 15

    faint = np.zeros((RASTER_HEIGHT, RASTER_WIDTH), dtype=np.uint8)
    faint[5, 20] = 1

    bar_raster = np.zeros((RASTER_HEIGHT, RASTER_WIDTH), dtype=np.uint8)
    bar_raster[9:11, 10:14] = 8

    def tag_at(band, index):
        tags, _ = band_words(np.zeros((BAND_ROWS, MIRRORS), dtype=np.int64), band)
        return int(tags[index])

    def heading_table(table):
        return table == [round(128 * math.cos(2 * math.pi * h / 64)) for h in range(64)] and S[16] == 128

    def sample_tables(tables):
        offsets, weights = tables
        return all(
            list(offsets[n]) == [round(256 * (2 * j + 1 - n) / (2 * n)) for j in range(n)]
            and weights[n] == round(4096 / n)
            for n in range(2, 7))

    def mirror_coverage(case):
        source, xs, sy = case
        total = int(bilinear(source, np.array(xs), sy).sum()) * SAMPLE_WEIGHT[len(xs)]
        return min(15, (total + (1 << 19)) >> 20)

    def crc_bytes(text):
        state = CRC_INITIAL
        for byte in text:
            state = crc_bits(state, byte, 8)
        return state

    words = [(0xA4B11, 0x0123456789ABCDEF), (0x00001, 0xFFFFFFFF00000000), (0xFFFFF, 1)]
    serial = CRC_INITIAL
    for tag, value in words:
        serial = crc_bits(serial, (tag << 64) | value, SIGNATURE_BITS)

    long_words = [((k * 0x9E3779B1) & 0xFFFFF, (k * 0x9E3779B97F4A7C15) & (2 ** 64 - 1)) for k in range(2 * ROW_WORDS)]
    long_serial = CRC_INITIAL
    for tag, value in long_words:
        long_serial = crc_bits(long_serial, (tag << 64) | value, SIGNATURE_BITS)

    def row_signature(pairs):
        tags = np.array([tag for tag, _ in pairs], dtype=np.uint64)
        data = np.array([value for _, value in pairs], dtype=np.uint64)
        return row_signatures(tags, data)[-1]

    row_serial = CRC_INITIAL
    for tag, value in long_words[ROW_WORDS:]:
        row_serial = crc_bits(row_serial, (tag << 64) | value, SIGNATURE_BITS)

    defaults = dict(DEFAULT_REGS)
    return [
        ("heading table", heading_table, C, True, C[:5] + [C[5] + 1] + C[6:]),
        ("reciprocal 2^28/3208", reciprocal, 3208, 83676, 3207),
        ("row v=0 at default", lambda v: row_params(v, -3200, defaults), 0,
         (False, 1743, 172, -58112), 1),
        ("blank row at D=0", lambda v: row_params(v, 8, defaults)[0], 0, True, 1),
        ("horizon sat18", lambda p: horizon({"HORIZON": 131000, "PITCH_GAIN": 32767}, p), 32767, 131071, -32768),
        ("bilinear sample", lambda xs: int(bilinear(raster, xs, 88)), 2624, 2272, 2640),
        ("sample tables", sample_tables, (SAMPLE_OFFSETS, SAMPLE_WEIGHT), True,
         (SAMPLE_OFFSETS, {**SAMPLE_WEIGHT, 5: 820})),
        ("mirror coverage", mirror_coverage, (raster, [2624, 2624], 88), 9, (raster, [2624, 2624], 120)),
        ("coverage rounding", mirror_coverage, (faint, [5248, 5248], 80), 1, (faint, [5264, 5248], 80)),
        ("lane bar raster", lambda d: bool((rasterize([d]) == bar_raster).all()), (10, 10, 1, 0, 4, 1), True,
         (10, 10, 1, 0, 4, 2)),
        ("tag plane 5 row 300 block 17", lambda i: tag_at(1, i), ((300 - 288) * BLOCKS + 17) * PLANES + 5,
         0xA4B11, ((300 - 288) * BLOCKS + 17) * PLANES + 4),
        ("CRC-32/MPEG-2 check", crc_bytes, b"123456789", 0x0376E6E7, b"123456788"),
        ("signature tables", signature, words, serial, words[:2]),
        ("signature by rows", signature, long_words, long_serial, long_words[::-1]),
        ("row signature", row_signature, long_words, row_serial, long_words[:ROW_WORDS] * 2),
    ]


def selftest():
    failures = 0
    for name, function, good, expected, bad in _selftest_cases():
        got = function(good)
        passed = got == expected
        print(f"selftest {name}: {'pass' if passed else 'FAIL'} (got {got!r}, expected {expected!r})")
        failures += not passed
        if bad is not None:
            rejected = function(bad) != expected
            print(f"selftest {name} on a bad input: {'rejected' if rejected else 'NOT REJECTED'}")
            failures += not rejected
    print(f"selftest: {failures} failed")
    return failures == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Severn-GPC reference model")
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values")
    args = parser.parse_args(argv)
    if args.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
