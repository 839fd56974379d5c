"""BF16 products and FP32 sums, bit exact with the multiplier lanes and the fold unit."""

import struct

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000


def float_to_fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_to_bf16(value):
    """BF16 pattern of a value that BF16 holds exactly."""
    bits = float_to_fp32(value)
    if bits & 0xFFFF:
        raise ValueError(f"{value!r} is not exact in BF16")
    return bits >> 16


def bf16_multiply(a, b):
    sign = ((a ^ b) >> 15) & 1
    a_exponent = (a >> 7) & 0xFF
    b_exponent = (b >> 7) & 0xFF
    a_fraction = a & 0x7F
    b_fraction = b & 0x7F

    # Special operands
    if (a_exponent == 0xFF and a_fraction) or (b_exponent == 0xFF and b_fraction):
        return CANONICAL_NAN
    a_infinite = a_exponent == 0xFF
    b_infinite = b_exponent == 0xFF
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    if (a_infinite and b_zero) or (b_infinite and a_zero):
        return CANONICAL_NAN
    if a_infinite or b_infinite:
        return (sign << 31) | INFINITY
    if a_zero or b_zero:
        return sign << 31

    # Normal operands, exact 16-bit significand product
    product = (0x80 | a_fraction) * (0x80 | b_fraction)
    exponent = a_exponent + b_exponent - 127
    if product >= 1 << 15:
        exponent += 1
        fraction = (product & 0x7FFF) << 8
    else:
        fraction = (product & 0x3FFF) << 9
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return (sign << 31) | INFINITY
    return (sign << 31) | (exponent << 23) | fraction


def fp32_add(x, y):
    x_sign = x >> 31
    y_sign = y >> 31
    x_exponent = (x >> 23) & 0xFF
    y_exponent = (y >> 23) & 0xFF
    x_fraction = x & 0x7FFFFF
    y_fraction = y & 0x7FFFFF

    # NaN and infinity
    if (x_exponent == 0xFF and x_fraction) or (y_exponent == 0xFF and y_fraction):
        return CANONICAL_NAN
    if x_exponent == 0xFF and y_exponent == 0xFF:
        return x if x_sign == y_sign else CANONICAL_NAN
    if x_exponent == 0xFF:
        return x
    if y_exponent == 0xFF:
        return y

    # Zeros, subnormal inputs included
    if x_exponent == 0 and y_exponent == 0:
        return SIGN if x_sign and y_sign else 0
    if y_exponent == 0:
        return x
    if x_exponent == 0:
        return y

    # Exact sum on the smaller operand's scale
    low_exponent = min(x_exponent, y_exponent)
    x_magnitude = (0x800000 | x_fraction) << (x_exponent - low_exponent)
    y_magnitude = (0x800000 | y_fraction) << (y_exponent - low_exponent)
    total = (-x_magnitude if x_sign else x_magnitude) + (-y_magnitude if y_sign else y_magnitude)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 bits, nearest even
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
        exponent = low_exponent + shift
    else:
        significand = magnitude << (24 - length)
        exponent = low_exponent + length - 24

    # Flush and overflow
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return (sign << 31) | INFINITY
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def fold(values):
    """Sum of up to four values of one key, indexed by input number, None where missing."""
    v0, v1, v2, v3 = (list(values) + [None] * 4)[:4]
    if v0 is not None and v1 is not None:
        low = fp32_add(v0, v1)
    else:
        low = v0 if v0 is not None else v1
    if v2 is not None and v3 is not None:
        high = fp32_add(v2, v3)
    else:
        high = v2 if v2 is not None else v3
    if low is not None and high is not None:
        return fp32_add(low, high)
    return low if low is not None else high
