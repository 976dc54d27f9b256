import struct

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
CANONICAL_NAN = 0x7FC00000

SIGN_BIT = 0x80000000
MANTISSA_BITS = 23
EXPONENT_MAX = 0xFF
BIAS = 127


# ENCODING HELPERS

def to_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def to_float(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def negate(bits):
    return bits ^ SIGN_BIT


def sign_of(bits):
    return (bits >> 31) & 1


def is_nan(bits):
    return (bits >> 23) & EXPONENT_MAX == EXPONENT_MAX and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == PLUS_INF


def is_zero(bits):
    """True for a zero or a subnormal, both of which read as zero."""
    return (bits >> 23) & EXPONENT_MAX == 0


def signed_zero(sign):
    return MINUS_ZERO if sign else PLUS_ZERO


def signed_inf(sign):
    return MINUS_INF if sign else PLUS_INF


def decode(bits):
    """Finite non-zero value as (sign, significand, exponent), value = significand * 2**exponent."""
    biased = (bits >> 23) & EXPONENT_MAX
    significand = (bits & 0x7FFFFF) | 0x800000
    return sign_of(bits), significand, biased - BIAS - MANTISSA_BITS


# ROUNDING

def round_exact(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) by the specification's rules.

    The value is rounded to 24 bits with an unbounded exponent first, so a
    value that rounds up to 2**-126 stays normal.
    """
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = significand << (24 - width)
        exponent -= 24 - width

    leading = exponent + MANTISSA_BITS
    if leading < -126:
        return signed_zero(sign)
    if leading > 127:
        return signed_inf(sign)
    return (sign << 31) | ((leading + BIAS) << 23) | (kept & 0x7FFFFF)


# FUSED MULTIPLY-SUBTRACT

def fms(a, b, c):
    """round(c - a*b) on binary32 encodings."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b) ^ 1
    product_inf = is_inf(a) or is_inf(b)
    product_zero = is_zero(a) or is_zero(b)

    if product_inf:
        if product_zero:
            return CANONICAL_NAN
        if is_inf(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return signed_inf(product_sign)
    if is_inf(c):
        return c

    if product_zero and is_zero(c):
        if sign_of(c) == product_sign:
            return signed_zero(product_sign)
        return PLUS_ZERO
    if product_zero:
        return c
    sign_a, significand_a, exponent_a = decode(a)
    sign_b, significand_b, exponent_b = decode(b)
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b
    if is_zero(c):
        return round_exact(product_sign, product, product_exponent)

    sign_c, significand_c, exponent_c = decode(c)
    exponent = min(product_exponent, exponent_c)
    total = (-product if product_sign else product) << (product_exponent - exponent)
    total += (-significand_c if sign_c else significand_c) << (exponent_c - exponent)
    if total == 0:
        return PLUS_ZERO
    return round_exact(1 if total < 0 else 0, abs(total), exponent)


# RECIPROCAL

def rcp(x):
    """round(1 / x) on a binary32 encoding."""
    if is_nan(x):
        return CANONICAL_NAN
    if is_inf(x):
        return signed_zero(sign_of(x))
    if is_zero(x):
        return signed_inf(sign_of(x))

    sign, significand, exponent = decode(x)
    # Keep at least 26 quotient bits and fold the remainder into a sticky bit
    # below them, which rounds exactly like the full quotient.
    extra = 26 + significand.bit_length()
    quotient, remainder = divmod(1 << extra, significand)
    sticky = 1 if remainder else 0
    return round_exact(sign, (quotient << 1) | sticky, -exponent - extra - 1)


# DERIVED FORMS

def sub(x, y):
    return fms(y, ONE, x)


def add(x, y):
    return fms(y, MINUS_ONE, x)


def mul(x, y):
    return fms(x, negate(y), MINUS_ZERO)
