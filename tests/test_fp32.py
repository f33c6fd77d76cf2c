# -----------------------------------------------------------------------------
# test_fp32.py
# FP32 window arithmetic against host floating point
# -----------------------------------------------------------------------------

import itertools
import math
import random
import struct

from model import fp32

QUIET_NAN = 0x7FC0_0000

CORNERS = [
    0x0000_0000, 0x8000_0000,                  # zeros
    0x7F80_0000, 0xFF80_0000,                  # infinities
    0x7FC0_0000, 0xFFC0_0000, 0x7F80_0001,     # NaNs, one signalling
    0x7FFF_FFFF, 0xFFFF_FFFF,
    0x7F7F_FFFF, 0xFF7F_FFFF,                  # max normal
    0x7F7F_FFFE, 0x7F00_0000,
    0x0080_0000, 0x8080_0000,                  # min normal
    0x0080_0001, 0x8080_0001, 0x0100_0000,
    0x0000_0001, 0x8000_0001, 0x007F_FFFF,     # subnormals
    0x807F_FFFF, 0x0040_0000,
    0x3F80_0000, 0xBF80_0000, 0x3F80_0001,     # around 1.0
    0x3F7F_FFFF, 0x3380_0000, 0x3440_0000,
    0x4B80_0000, 0xCB80_0000, 0x4B7F_FFFF,     # around 2^24
    0x4040_0000, 0xC0A0_0000, 0x3EAA_AAAB,
]


# -----------------------------------------------------------------------------
# Reference built on host doubles
# -----------------------------------------------------------------------------

def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def reference_canonical(bits):
    value = float_of(bits)
    if math.isnan(value):
        return QUIET_NAN
    if 0 < abs(value) < 2.0 ** -126:
        return bits & 0x8000_0000
    return bits


def round_to_single(value):
    """FP32 pattern of a double, rounded to nearest even."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF80_0000 if value < 0 else 0x7F80_0000


def reference_add(a, b):
    # A double holds more than 2 x 24 + 2 bits, so rounding the double sum
    # again to single gives the correctly rounded single sum.
    total = float_of(reference_canonical(a)) + float_of(reference_canonical(b))
    if math.isnan(total):
        return QUIET_NAN
    bits = round_to_single(total)
    if (bits >> 23) & 0xFF == 0:
        bits &= 0x8000_0000
    return bits


def reference_minimum(a, b, maximum=False):
    a = reference_canonical(a)
    b = reference_canonical(b)
    value_a = float_of(a)
    value_b = float_of(b)
    if math.isnan(value_a):
        return b
    if math.isnan(value_b):
        return a
    if value_a == value_b == 0.0:
        negative_a = math.copysign(1.0, value_a) < 0
        return a if negative_a != maximum else b
    if maximum:
        return a if value_a >= value_b else b
    return a if value_a <= value_b else b


# -----------------------------------------------------------------------------
# Operand sets
# -----------------------------------------------------------------------------

def random_pattern(generator):
    return generator.getrandbits(32)


def near_pair(generator):
    """Operands within a few binades, often of opposite sign (cancellation)."""
    a = generator.getrandbits(32)
    exponent = (a >> 23) & 0xFF
    exponent = min(254, max(1, exponent + generator.randint(-3, 3)))
    b = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return a, b


def tie_pair(generator):
    """Operands whose aligned sum ends exactly at half a unit in the last place."""
    exponent = generator.randint(30, 220)
    shift = generator.randint(1, 24)
    a = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    low = 1 << (shift - 1)
    fraction = (generator.getrandbits(23) & ~((1 << shift) - 1) | low) & 0x7F_FFFF
    b = (generator.getrandbits(1) << 31) | ((exponent - shift) << 23) | fraction
    return a, b


def edge_pair(generator):
    """Operands near overflow or near the bottom of the normal range."""
    if generator.getrandbits(1):
        exponents = (252, 254)
    else:
        exponents = (1, 3)
    a = ((generator.getrandbits(1) << 31)
         | (generator.randint(*exponents) << 23)
         | generator.getrandbits(23))
    b = ((generator.getrandbits(1) << 31)
         | (generator.randint(*exponents) << 23)
         | generator.getrandbits(23))
    return a, b


# -----------------------------------------------------------------------------
# Canonical form
# -----------------------------------------------------------------------------

def test_canonical_corners():
    assert fp32.canonical(0x0000_0001) == 0x0000_0000
    assert fp32.canonical(0x807F_FFFF) == 0x8000_0000
    assert fp32.canonical(0x7F80_0001) == QUIET_NAN
    assert fp32.canonical(0xFFFF_FFFF) == QUIET_NAN
    assert fp32.canonical(0xFF80_0000) == 0xFF80_0000
    assert fp32.canonical(0x0080_0000) == 0x0080_0000
    for bits in CORNERS:
        assert fp32.canonical(bits) == reference_canonical(bits)


# -----------------------------------------------------------------------------
# Add
# -----------------------------------------------------------------------------

def test_add_hand_values():
    assert fp32.add(0x3F80_0000, 0x3F80_0000) == 0x4000_0000
    assert fp32.add(0x0000_0000, 0x8000_0000) == 0x0000_0000
    assert fp32.add(0x8000_0000, 0x8000_0000) == 0x8000_0000
    assert fp32.add(0x3F80_0000, 0xBF80_0000) == 0x0000_0000
    assert fp32.add(0x7F7F_FFFF, 0x7F7F_FFFF) == 0x7F80_0000
    assert fp32.add(0xFF7F_FFFF, 0xFF7F_FFFF) == 0xFF80_0000
    assert fp32.add(0x7F80_0000, 0xFF80_0000) == QUIET_NAN
    assert fp32.add(0x7F80_0000, 0x7F80_0000) == 0x7F80_0000
    assert fp32.add(0x7F80_0001, 0x3F80_0000) == QUIET_NAN
    assert fp32.add(0x0040_0000, 0x0040_0000) == 0x0000_0000
    assert fp32.add(0x0080_0001, 0x8080_0000) == 0x0000_0000
    assert fp32.add(0x8080_0001, 0x0080_0000) == 0x8000_0000
    assert fp32.add(0x3F80_0000, 0x3380_0000) == 0x3F80_0000
    assert fp32.add(0x3F80_0000, 0x3440_0000) == 0x3F80_0002
    assert fp32.add(0x4B80_0000, 0x3F80_0000) == 0x4B80_0000
    assert fp32.add(0x4B80_0001, 0x3F80_0000) == 0x4B80_0002
    assert fp32.add(0x3F80_0001, 0xBF80_0000) == 0x3400_0000


def test_add_corner_pairs():
    for a, b in itertools.product(CORNERS, repeat=2):
        assert fp32.add(a, b) == reference_add(a, b), f"{a:08x} + {b:08x}"


def test_add_random_patterns():
    generator = random.Random(1)
    for _ in range(60_000):
        a = random_pattern(generator)
        b = random_pattern(generator)
        assert fp32.add(a, b) == reference_add(a, b), f"{a:08x} + {b:08x}"


def test_add_close_exponents():
    generator = random.Random(2)
    for _ in range(60_000):
        a, b = near_pair(generator)
        assert fp32.add(a, b) == reference_add(a, b), f"{a:08x} + {b:08x}"


def test_add_ties():
    generator = random.Random(3)
    for _ in range(30_000):
        a, b = tie_pair(generator)
        assert fp32.add(a, b) == reference_add(a, b), f"{a:08x} + {b:08x}"


def test_add_range_edges():
    generator = random.Random(4)
    for _ in range(30_000):
        a, b = edge_pair(generator)
        assert fp32.add(a, b) == reference_add(a, b), f"{a:08x} + {b:08x}"


def test_add_is_commutative():
    generator = random.Random(5)
    for _ in range(10_000):
        a, b = near_pair(generator)
        assert fp32.add(a, b) == fp32.add(b, a)


# -----------------------------------------------------------------------------
# Minimum and maximum
# -----------------------------------------------------------------------------

def test_min_max_hand_values():
    assert fp32.minimum_number(0x0000_0000, 0x8000_0000) == 0x8000_0000
    assert fp32.minimum_number(0x8000_0000, 0x0000_0000) == 0x8000_0000
    assert fp32.maximum_number(0x0000_0000, 0x8000_0000) == 0x0000_0000
    assert fp32.maximum_number(0x8000_0000, 0x0000_0000) == 0x0000_0000
    assert fp32.minimum_number(0x7FC0_0001, 0x3F80_0000) == 0x3F80_0000
    assert fp32.maximum_number(0xFF80_0000, 0x7FA0_0000) == 0xFF80_0000
    assert fp32.minimum_number(0xFFFF_FFFF, 0x7F80_0001) == QUIET_NAN
    assert fp32.maximum_number(0x7F80_0001, 0x7F80_0001) == QUIET_NAN
    assert fp32.minimum_number(0x0000_0001, 0x8000_0000) == 0x8000_0000
    assert fp32.maximum_number(0x8000_0001, 0x0000_0000) == 0x0000_0000
    assert fp32.minimum_number(0xFF80_0000, 0xFF7F_FFFF) == 0xFF80_0000
    assert fp32.maximum_number(0x7F80_0000, 0x7F7F_FFFF) == 0x7F80_0000


def test_min_max_against_reference():
    generator = random.Random(6)
    pairs = list(itertools.product(CORNERS, repeat=2))
    pairs += [(random_pattern(generator), random_pattern(generator)) for _ in range(30_000)]
    pairs += [near_pair(generator) for _ in range(30_000)]
    for a, b in pairs:
        assert fp32.minimum_number(a, b) == reference_minimum(a, b), f"min {a:08x} {b:08x}"
        assert fp32.maximum_number(a, b) == reference_minimum(a, b, True), f"max {a:08x} {b:08x}"
