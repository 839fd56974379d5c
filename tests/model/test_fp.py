"""BF16 products, FP32 sums and the fold order on hand-worked values."""

import random

import numpy as np

from fp import CANONICAL_NAN, bf16_multiply, float_to_bf16, float_to_fp32, fold, fp32_add

ONE = 0x3F80
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
MINUS_ZERO = 0x80000000


def bf(value):
    return float_to_bf16(value)


def f32(value):
    return float_to_fp32(value)


# Products

def test_exact_product():
    # (1 + 2^-7)^2 = 1 + 2^-6 + 2^-14
    assert bf16_multiply(0x3F81, 0x3F81) == 0x3F820200
    assert bf16_multiply(bf(1.5), bf(-2.0)) == f32(-3.0)
    assert bf16_multiply(bf(1.9921875), bf(1.9921875)) == f32(1.9921875 ** 2)


def test_product_flushing():
    assert bf16_multiply(bf(2.0 ** -63), bf(2.0 ** -63)) == 0x00800000
    assert bf16_multiply(bf(2.0 ** -64), bf(2.0 ** -63)) == 0
    assert bf16_multiply(bf(-(2.0 ** -64)), bf(2.0 ** -63)) == MINUS_ZERO
    assert bf16_multiply(bf(1.5 * 2.0 ** -64), bf(1.5 * 2.0 ** -63)) == 0x00900000


def test_product_overflow():
    assert bf16_multiply(bf(2.0 ** 127), bf(2.0)) == PLUS_INFINITY
    assert bf16_multiply(bf(1.5 * 2.0 ** 127), bf(-1.5)) == MINUS_INFINITY
    assert bf16_multiply(bf(2.0 ** 127), bf(1.5)) == 0x7F400000
    assert bf16_multiply(0x7F7F, 0x7F7F) == PLUS_INFINITY


def test_product_zeros_and_subnormals():
    assert bf16_multiply(0x0001, ONE) == 0
    assert bf16_multiply(0x8040, ONE) == MINUS_ZERO
    assert bf16_multiply(0x8000, bf(5.0)) == MINUS_ZERO
    assert bf16_multiply(0x8000, 0x8000) == 0


def test_product_infinity_and_nan():
    assert bf16_multiply(0x7F80, 0x0000) == CANONICAL_NAN
    assert bf16_multiply(0xFF80, 0x0001) == CANONICAL_NAN
    assert bf16_multiply(0x7F80, bf(-2.0)) == MINUS_INFINITY
    assert bf16_multiply(0xFF80, 0xFF80) == PLUS_INFINITY
    assert bf16_multiply(0xFF81, ONE) == CANONICAL_NAN
    assert bf16_multiply(0x7FC0, 0x0000) == CANONICAL_NAN


def test_products_match_numpy_where_normal():
    rng = random.Random(11)
    for _ in range(20000):
        a = (rng.randrange(2) << 15) | (rng.randrange(1, 255) << 7) | rng.randrange(128)
        b = (rng.randrange(2) << 15) | (rng.randrange(1, 255) << 7) | rng.randrange(128)
        with np.errstate(over="ignore"):
            exact = np.uint32(a << 16).view(np.float32) * np.uint32(b << 16).view(np.float32)
        if np.isfinite(exact) and abs(exact) >= np.float32(2.0 ** -126):
            assert bf16_multiply(a, b) == int(np.float32(exact).view(np.uint32))


# Sums

def test_sum_ties_to_even():
    assert fp32_add(f32(1.0), f32(2.0 ** -24)) == f32(1.0)
    assert fp32_add(0x3F800001, f32(2.0 ** -24)) == 0x3F800002
    assert fp32_add(f32(1.0), f32(2.0 ** -24 * (1 + 2.0 ** -6))) == 0x3F800001
    assert fp32_add(f32(-1.0), f32(-(2.0 ** -24))) == f32(-1.0)


def test_sum_overflow_after_rounding():
    assert fp32_add(0x7F7FFFFF, f32(2.0 ** 103)) == PLUS_INFINITY
    assert fp32_add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF
    assert fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == MINUS_INFINITY


def test_sum_flushing():
    assert fp32_add(f32(1.5 * 2.0 ** -126), f32(-(2.0 ** -126))) == 0
    assert fp32_add(f32(-1.5 * 2.0 ** -126), f32(2.0 ** -126)) == MINUS_ZERO
    assert fp32_add(0x00800001, 0x80800000) == 0
    assert fp32_add(f32(2.0 ** -125), f32(-(2.0 ** -126))) == 0x00800000


def test_sum_zeros():
    assert fp32_add(f32(1.5), f32(-1.5)) == 0
    assert fp32_add(f32(-1.5), f32(1.5)) == 0
    assert fp32_add(MINUS_ZERO, MINUS_ZERO) == MINUS_ZERO
    assert fp32_add(MINUS_ZERO, 0) == 0
    assert fp32_add(0, MINUS_ZERO) == 0
    assert fp32_add(f32(3.0), MINUS_ZERO) == f32(3.0)
    assert fp32_add(MINUS_ZERO, f32(-3.0)) == f32(-3.0)


def test_sum_subnormal_inputs_are_zero():
    assert fp32_add(0x00000001, f32(1.0)) == f32(1.0)
    assert fp32_add(0x80000001, 0x00000001) == 0
    assert fp32_add(0x80000001, MINUS_ZERO) == MINUS_ZERO
    assert fp32_add(0x807FFFFF, 0x80000001) == MINUS_ZERO


def test_sum_infinity_and_nan():
    assert fp32_add(PLUS_INFINITY, MINUS_INFINITY) == CANONICAL_NAN
    assert fp32_add(PLUS_INFINITY, f32(-5.0)) == PLUS_INFINITY
    assert fp32_add(f32(2.0), MINUS_INFINITY) == MINUS_INFINITY
    assert fp32_add(MINUS_INFINITY, MINUS_INFINITY) == MINUS_INFINITY
    assert fp32_add(0xFFC00001, f32(1.0)) == CANONICAL_NAN
    assert fp32_add(PLUS_INFINITY, 0x7F800001) == CANONICAL_NAN


def test_sums_match_numpy_where_normal():
    rng = random.Random(12)
    for _ in range(50000):
        spread = rng.choice([2, 10, 30, 250])
        base = rng.randrange(1, 255)
        x = (rng.randrange(2) << 31) | (base << 23) | rng.getrandbits(23)
        y_exponent = min(254, max(1, base + rng.randint(-spread, spread)))
        y = (rng.randrange(2) << 31) | (y_exponent << 23) | rng.getrandbits(23)
        with np.errstate(over="ignore"):
            exact = np.uint32(x).view(np.float32) + np.uint32(y).view(np.float32)
        if np.isfinite(exact) and (exact == 0 or abs(exact) >= np.float32(2.0 ** -126)):
            expected = int(np.float32(exact).view(np.uint32))
            if exact == 0:
                expected = 0
            assert fp32_add(x, y) == expected, (hex(x), hex(y))


# Fold

def test_fold_by_input_number():
    # R4: 1.0, 2^-24, 2^-24 in inputs 0, 2, 3 gives 1 + 2^-23; by arrival it would give 1.0
    tiny = f32(2.0 ** -24)
    assert fold([f32(1.0), None, tiny, tiny]) == 0x3F800001
    assert fp32_add(fp32_add(f32(1.0), tiny), tiny) == f32(1.0)


def test_fold_pairs():
    assert fold([f32(1.0), f32(2.0), f32(4.0), f32(8.0)]) == f32(15.0)
    assert fold([None, f32(2.0), None, f32(8.0)]) == f32(10.0)
    assert fold([f32(1.0), f32(2.0 ** -24), f32(2.0 ** -24), f32(2.0 ** -24)]) == 0x3F800001


def test_fold_single_term_passes_unchanged():
    assert fold([None, MINUS_ZERO, None, None]) == MINUS_ZERO
    assert fold([None, None, 0x7FC00001, None]) == 0x7FC00001
    assert fold([0x7FC00001, 0, None, None]) == CANONICAL_NAN
