"""Bit-exact reference model of the curve intersection tile.

A test record (832-bit integer) becomes a list of 64-bit root records, with
the number of splits that the test issues. Every step follows the
specification, sections Arithmetic and Interval search, in exact integer
arithmetic. Floating point values are held as integers in units of 2^-149,
the weight of the last significand bit of the smallest binary32 exponent.
"""

import struct

COEF_MIN = -(1 << 19)
COEF_MAX = (1 << 19) - 1
MAX_SPLITS = 30
MAX_RECORDS = 6
MAX_STACK = 5
MAX_DEPTH = 6

KIND_ROOT = 0
KIND_CLUSTER = 1
KIND_NONE = 2
KIND_INVALID = 3

# 25 binary32 fields: 16 control point words, origin, two frame rows
FIELD_COUNT = 25
TAG_SHIFT = 800

WEIGHTS = (
    ((20, 0, 0),),
    ((20, 0, 1),),
    ((8, 0, 2), (12, 1, 1)),
    ((2, 0, 3), (18, 1, 2)),
    ((8, 1, 3), (12, 2, 2)),
    ((20, 2, 3),),
    ((20, 3, 3),),
)

BINOMIAL = [[1], [1, 1], [1, 2, 1], [1, 3, 3, 1], [1, 4, 6, 4, 1],
            [1, 5, 10, 10, 5, 1], [1, 6, 15, 20, 15, 6, 1]]


class Invalid(Exception):
    pass


def rne_shift(value, shift):
    """RNE(value / 2^shift) for a signed integer and shift >= 0."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def mul(x, y):
    return rne_shift(x * y, 18)


def field(record, index):
    return (record >> (32 * index)) & 0xFFFFFFFF


def decode_flushed(bits):
    """Return (sign, biased exponent, magnitude in units of 2^-149)."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, ((1 << 23) | fraction) << (exponent - 1)


def signed_units(bits):
    sign, _, magnitude = decode_flushed(bits)
    return -magnitude if sign else magnitude


def round_binary32(value):
    """Round a signed value in units of 2^-149 to a 24-bit significand.

    Returns (sign, biased exponent, magnitude); flushes results below 2^-126
    to +0 and raises Invalid at 2^128 or more.
    """
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    length = magnitude.bit_length()
    if length > 24:
        magnitude = rne_shift(magnitude, length - 24) << (length - 24)
        length = magnitude.bit_length()
    if magnitude < (1 << 23):
        return 0, 0, 0
    if magnitude >= (1 << 277):
        raise Invalid("difference overflow")
    return sign, length - 23, magnitude


def align(sign, magnitude, shared_exponent):
    if magnitude == 0:
        return 0
    aligned = rne_shift(magnitude, shared_exponent + 5)
    return -aligned if sign else aligned


def front_end(record):
    """Screening, subtraction, alignment, frame and projection.

    Returns a dict of the intermediate integers; raises Invalid.
    """
    for index in range(FIELD_COUNT):
        if (field(record, index) >> 23) & 0xFF == 0xFF:
            raise Invalid("infinity or nan")

    origin = [signed_units(field(record, 16 + c)) for c in range(3)]
    differences = []
    radii = []
    for i in range(4):
        row = []
        for c in range(3):
            point = signed_units(field(record, 4 * i + c))
            row.append(round_binary32(point - origin[c]))
        differences.append(row)
        radii.append(decode_flushed(field(record, 4 * i + 3)))

    exponents = [d[1] for row in differences for d in row] + [r[1] for r in radii]
    shared = max(exponents)
    p = [[align(d[0], d[2], shared) for d in row] for row in differences]
    q = [align(r[0], r[2], shared) for r in radii]

    g = []
    for k in range(2):
        row = []
        for c in range(3):
            sign, _, magnitude = decode_flushed(field(record, 19 + 3 * k + c))
            converted = rne_shift(magnitude, 131)
            if converted >= (1 << 19):
                raise Invalid("frame entry")
            row.append(-converted if sign else converted)
        g.append(row)

    u = [sum(mul(g[0][c], p[i][c]) for c in range(3)) for i in range(4)]
    v = [sum(mul(g[1][c], p[i][c]) for c in range(3)) for i in range(4)]
    for value in u + v:
        if value < COEF_MIN or value > COEF_MAX:
            raise Invalid("projection overflow")
    return {"exponent": shared, "p": p, "q": q, "g": g, "u": u, "v": v}


def bernstein(x):
    """Twenty times the degree-six Bernstein coefficients of x(t)^2."""
    s = {}
    for i in range(4):
        for j in range(i, 4):
            s[i, j] = mul(x[i], x[j])
    return [sum(w * s[i, j] for w, i, j in terms) for terms in WEIGHTS]


def normalise(c):
    for shift in range(8):
        b = [value >> shift for value in c]
        if all(COEF_MIN <= value <= COEF_MAX for value in b):
            return shift, b
    raise AssertionError("coefficient beyond 2^26")


def build(record):
    """Return (b, details) for a valid record; raises Invalid."""
    details = front_end(record)
    uu = bernstein(details["u"])
    vv = bernstein(details["v"])
    rr = bernstein(details["q"])
    c = [uu[k] + vv[k] - rr[k] for k in range(7)]
    assert all(abs(value) < (1 << 26) for value in c)
    shift, b = normalise(c)
    details.update(c=c, shift=shift, b=b)
    return b, details


def left_half(b):
    return [sum(BINOMIAL[k][j] * b[j] for j in range(k + 1)) >> k for k in range(7)]


def right_half(b):
    return left_half(b[::-1])[::-1]


def changes(b):
    signs = [value < 0 for value in b]
    return sum(signs[k] != signs[k + 1] for k in range(6))


def root_record(tag, start, depth, kind, last, coefficient):
    assert COEF_MIN <= coefficient <= COEF_MAX
    return ((coefficient & 0xFFFFF) << 44 | last << 43 | kind << 41 | depth << 38
            | start << 32 | (tag & 0xFFFFFFFF))


def walk(b):
    """Depth-first, left-first search without the bound checks.

    Returns (found, splits, deepest stack), found holding (start, depth,
    kind, coefficient) in output order.
    """
    found = []
    splits = 0
    deepest = 0
    whole = changes(b)
    if whole == 1:
        found.append((0, 0, KIND_ROOT, b[0]))
    elif whole >= 2:
        stack = []
        parent = (b, 0, 0)
        side = 0
        while True:
            coefficients, depth, index = parent
            if side == 0:
                half = left_half(coefficients)
            else:
                half = right_half(coefficients)
            splits += 1
            half_depth = depth + 1
            half_index = 2 * index + side
            start = half_index << (MAX_DEPTH - half_depth)
            count = changes(half)
            if count >= 2 and half_depth < MAX_DEPTH:
                if side == 0:
                    stack.append(parent)
                    deepest = max(deepest, len(stack))
                parent = (half, half_depth, half_index)
                side = 0
                continue
            if count == 1:
                found.append((start, half_depth, KIND_ROOT, half[0]))
            elif count >= 2:
                found.append((start, half_depth, KIND_CLUSTER, half[0]))
            if side == 0:
                side = 1
            elif stack:
                parent = stack.pop()
                side = 1
            else:
                break
    if not found:
        found.append((0, 0, KIND_NONE, b[0]))
    return found, splits, deepest


def search(b, tag=0):
    """Interval search of one polynomial.

    Returns (records, splits, deepest stack). Records are 64-bit integers in
    output order with the last bit set on the final one.
    """
    assert len(b) == 7 and all(COEF_MIN <= value <= COEF_MAX for value in b)
    found, splits, deepest = walk(b)
    assert splits <= MAX_SPLITS and splits % 2 == 0
    assert len(found) <= MAX_RECORDS
    assert deepest <= MAX_STACK
    starts = [entry[0] for entry in found]
    assert starts == sorted(starts) and len(set(starts)) == len(starts)
    records = []
    for position, (start, depth, kind, coefficient) in enumerate(found):
        last = 1 if position == len(found) - 1 else 0
        records.append(root_record(tag, start, depth, kind, last, coefficient))
    return records, splits, deepest


def run_test(record):
    """Return (records, splits, deepest stack) for one 832-bit test record."""
    tag = record >> TAG_SHIFT
    try:
        b, _ = build(record)
    except Invalid:
        return [root_record(tag, 0, 0, KIND_INVALID, 1, 0)], 0, 0
    return search(b, tag)


def expected_stream(records):
    """Root records of a sequence of tests, concatenated in test order."""
    stream = []
    for record in records:
        stream.extend(run_test(record)[0])
    return stream


def unpack_root(value):
    coefficient = (value >> 44) & 0xFFFFF
    if coefficient >= (1 << 19):
        coefficient -= 1 << 20
    return {
        "tag": value & 0xFFFFFFFF,
        "start": (value >> 32) & 0x3F,
        "depth": (value >> 38) & 0x7,
        "kind": (value >> 41) & 0x3,
        "last": (value >> 43) & 0x1,
        "coefficient": coefficient,
    }


def float_bits(value):
    """binary32 bits of a Python float, rounded to nearest even."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0x7F800000 | (0x80000000 if value < 0 else 0)


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


class Raw(int):
    """A binary32 bit pattern given as is to pack_record."""


def pack_record(points, origin, row0, row1, tag=0):
    """Build a test record from numbers or Raw bit patterns.

    points holds four (x, y, z, r).
    """
    words = [value for point in points for value in point]
    words += list(origin) + list(row0) + list(row1)
    assert len(words) == FIELD_COUNT
    record = tag & 0xFFFFFFFF
    for word in reversed(words):
        bits = int(word) if isinstance(word, Raw) else float_bits(float(word))
        record = (record << 32) | bits
    return record


def unpack_fields(record):
    return [field(record, index) for index in range(FIELD_COUNT)]
