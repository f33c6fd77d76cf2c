# -----------------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 arithmetic of the combining window
# -----------------------------------------------------------------------------
"""FP32 add, minimumNumber and maximumNumber on 32-bit patterns.

Every function takes and returns unsigned 32-bit integers. Operands are
canonicalized first, as the window does on entry, so the functions can be
called with raw operand fields.
"""

SIGN_BIT      = 0x8000_0000
MAGNITUDE     = 0x7FFF_FFFF
FRACTION      = 0x007F_FFFF
HIDDEN_BIT    = 0x0080_0000
EXPONENT_MAX  = 0xFF
QUIET_NAN     = 0x7FC0_0000
POSITIVE_ZERO = 0x0000_0000
NEGATIVE_ZERO = 0x8000_0000
POSITIVE_INF  = 0x7F80_0000
NEGATIVE_INF  = 0xFF80_0000

SIGNIFICAND_BITS = 24


# -----------------------------------------------------------------------------
# Fields and classes
# -----------------------------------------------------------------------------

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & EXPONENT_MAX


def fraction_of(bits):
    return bits & FRACTION


def is_nan(bits):
    return exponent_of(bits) == EXPONENT_MAX and fraction_of(bits) != 0


def is_inf(bits):
    return (bits & MAGNITUDE) == POSITIVE_INF


def is_zero(bits):
    return (bits & MAGNITUDE) == 0


def canonical(bits):
    """Flush a subnormal to zero of its sign and turn any NaN into 0x7FC00000."""
    bits &= 0xFFFF_FFFF
    if is_nan(bits):
        return QUIET_NAN
    if exponent_of(bits) == 0:
        return bits & SIGN_BIT
    return bits


# -----------------------------------------------------------------------------
# Add
# -----------------------------------------------------------------------------

def _pack(sign, biased_exponent, significand):
    return (sign << 31) | (biased_exponent << 23) | (significand & FRACTION)


def add(a, b):
    """Round-to-nearest-even sum of the canonical operands, result flushed."""
    a = canonical(a)
    b = canonical(b)

    # special operands
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QUIET_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return a & b
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # exact sum in units of the smaller operand's last place
    exponent_a = exponent_of(a)
    exponent_b = exponent_of(b)
    base_exponent = min(exponent_a, exponent_b)
    term_a = (HIDDEN_BIT | fraction_of(a)) << (exponent_a - base_exponent)
    term_b = (HIDDEN_BIT | fraction_of(b)) << (exponent_b - base_exponent)
    if sign_of(a):
        term_a = -term_a
    if sign_of(b):
        term_b = -term_b
    total = term_a + term_b
    if total == 0:
        return POSITIVE_ZERO
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 significant bits, nearest even
    width = magnitude.bit_length()
    shift = width - SIGNIFICAND_BITS
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand >> SIGNIFICAND_BITS:
                significand >>= 1
                shift += 1
    else:
        significand = magnitude << -shift
    biased_exponent = base_exponent + shift

    # Two normal operands can only give a subnormal sum exactly, with no
    # rounding, so flushing it here matches IEEE rounding followed by a flush.
    if biased_exponent >= EXPONENT_MAX:
        return NEGATIVE_INF if sign else POSITIVE_INF
    if biased_exponent <= 0:
        return NEGATIVE_ZERO if sign else POSITIVE_ZERO
    return _pack(sign, biased_exponent, significand)


# -----------------------------------------------------------------------------
# Minimum and maximum
# -----------------------------------------------------------------------------

def _order_key(bits):
    """Integer that sorts FP32 patterns by value, with -0 just below +0."""
    if sign_of(bits):
        return -(bits & MAGNITUDE) - 1
    return bits


def minimum_number(a, b):
    """IEEE 754-2019 minimumNumber of the canonical operands."""
    a = canonical(a)
    b = canonical(b)
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if _order_key(a) <= _order_key(b) else b


def maximum_number(a, b):
    """IEEE 754-2019 maximumNumber of the canonical operands."""
    a = canonical(a)
    b = canonical(b)
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if _order_key(a) >= _order_key(b) else b
