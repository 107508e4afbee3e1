import math
import random
import struct
from fractions import Fraction

import pytest

from model import fp16, tables


# independent references

def half_bits(value):
    """IEEE binary16 pattern of a float, nearest even, overflow to infinity."""
    try:
        return struct.unpack("<H", struct.pack("<e", value))[0]
    except OverflowError:
        return fp16.NEG_INF if value < 0 else fp16.POS_INF


def exact(a):
    return fp16.to_fraction(fp16.flush(a))


def reference_round(value):
    """Nearest even with unbounded exponent, then overflow and flush."""
    if value == 0:
        return fp16.POS_ZERO
    sign_bit = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 10))
    if significand == 2048:
        significand = 1024
        exponent += 1
    if exponent > 15:
        return fp16.inf(sign_bit)
    if exponent < -14:
        return fp16.zero(sign_bit)
    return (sign_bit << 15) | ((exponent + 15) << 10) | (significand - 1024)


def reference_mad(a, b, c):
    a, b, c = fp16.flush(a), fp16.flush(b), fp16.flush(c)
    floats = [fp16.to_float(x) for x in (a, b, c)]
    if any(math.isnan(x) for x in floats):
        return fp16.NAN
    if any(math.isinf(x) for x in floats):
        result = floats[0] * floats[1] + floats[2]
        return fp16.NAN if math.isnan(result) else half_bits(result)
    product = exact(a) * exact(b)
    total = product + exact(c)
    if total == 0:
        product_negative = fp16.sign(a) ^ fp16.sign(b)
        both_negative_zeros = product == 0 and exact(c) == 0 and product_negative and fp16.sign(c)
        return fp16.NEG_ZERO if both_negative_zeros else fp16.POS_ZERO
    return reference_round(total)


def operand(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((0x0000, 0x8000, 0x0001, 0x83FF, 0x0400, 0x3C00, 0xBC00, 0x7BFF, 0xFBFF,
                           0x7C00, 0xFC00, 0x7E00, 0x7C01))
    if pick < 0.4:
        return rng.getrandbits(16)
    return fp16.make(rng.getrandbits(1), rng.randint(8, 22), rng.getrandbits(10))


# rounding and multiply-add

@pytest.mark.parametrize(
    "a, b, c, expected",
    [
        (0x3E00, 0x4000, 0x3400, 0x4280),   # 1.5 * 2 + 0.25 = 3.25
        (0x5BFF, 0x5C00, 0x8000, 0x7BFF),   # 255.875 * 256 = 65504
        (0x5BFF, 0x5C00, 0x3C00, 0x7BFF),   # 65505 rounds down
        (0x5BFF, 0x5C00, 0x4C00, 0x7C00),   # 65520 is a tie to 65536
        (0x5BFF, 0x5C00, 0x4BFF, 0x7BFF),   # 65519.99 rounds down
        (0x3C00, 0x3C00, 0xBC00, 0x0000),   # exact zero sum is +0
        (0xBC00, 0x3C00, 0x3C00, 0x0000),
        (0x8000, 0x3C00, 0x8000, 0x8000),   # -0 + -0
        (0x0000, 0x3C00, 0x8000, 0x0000),   # +0 + -0
        (0x7C00, 0x0000, 0x3C00, 0x7E00),   # inf * 0
        (0x7C00, 0x0001, 0x3C00, 0x7E00),   # inf * subnormal, flushed
        (0x7C00, 0x3C00, 0xFC00, 0x7E00),   # inf - inf
        (0x7C00, 0xBC00, 0xFC00, 0xFC00),
        (0x3C00, 0x3C00, 0x7C01, 0x7E00),   # NaN payload not kept
        (0x0400, 0x3800, 0x8000, 0x0000),   # 2^-15 flushes
        (0x8400, 0x3800, 0x0000, 0x8000),   # -2^-15 flushes to -0
        (0x0401, 0x3BFF, 0x8000, 0x0400),   # rounds up to 2^-14 and is kept
        (0x03FF, 0x3C00, 0x3C00, 0x3C00),   # subnormal a reads as zero
        (0x3C00, 0x3C00, 0x1000, 0x3C00),   # 1 + 2^-11 is a tie, rounds to even
        (0x3C01, 0x3C00, 0x1000, 0x3C02),   # 1 + 2^-10 + 2^-11 is a tie, rounds to even
    ],
)
def test_mad_examples(a, b, c, expected):
    assert fp16.mad(a, b, c) == expected


def test_round_scaled_tie_to_even():
    # 2049 and 2051 are ties between neighbours with 11 significant bits
    assert fp16.round_scaled(0, 2049, 0) == half_bits(2048.0)
    assert fp16.round_scaled(0, 2051, 0) == half_bits(2052.0)
    assert fp16.round_scaled(1, 4095, 0) == half_bits(-4096.0)


def test_mad_random_against_fraction():
    rng = random.Random(11)
    for _ in range(25000):
        a, b, c = operand(rng), operand(rng), operand(rng)
        assert fp16.mad(a, b, c) == reference_mad(a, b, c), (hex(a), hex(b), hex(c))


def test_mad_ties_against_fraction():
    rng = random.Random(12)
    checked = 0
    for _ in range(40000):
        a = fp16.make(rng.getrandbits(1), rng.randint(10, 20), rng.getrandbits(4) << 6)
        b = fp16.make(rng.getrandbits(1), rng.randint(10, 20), rng.getrandbits(5) << 5)
        product_exponent = fp16.exponent_field(a) + fp16.exponent_field(b) - 15
        c_exponent = min(30, max(1, product_exponent + rng.randint(-13, 3)))
        c = fp16.make(rng.getrandbits(1), c_exponent, rng.getrandbits(6) << 4)

        # the model only selects the ties, the reference checks them
        terms = fp16._mad_exact(a, b, c)
        if terms is None or terms[1].bit_length() <= 11:
            continue
        shift = terms[1].bit_length() - 11
        if terms[1] & ((1 << shift) - 1) != 1 << (shift - 1):
            continue
        checked += 1
        assert fp16.mad(a, b, c) == reference_mad(a, b, c), (hex(a), hex(b), hex(c))
    assert checked > 1000


def float_reference(value):
    """Reference for results that are exact in double precision."""
    if math.isnan(value):
        return fp16.NAN
    if value != 0 and abs(value) < 2.0 ** -14:
        return None
    return half_bits(value)


def test_mul_and_add_against_float():
    rng = random.Random(13)
    compared = 0
    for _ in range(100000):
        a, b = operand(rng), operand(rng)
        x, y = fp16.to_float(fp16.flush(a)), fp16.to_float(fp16.flush(b))
        for result, value in ((fp16.mul(a, b), x * y), (fp16.add(a, b), x + y)):
            expected = float_reference(value)
            if expected is None:
                continue
            compared += 1
            assert result == expected, (hex(a), hex(b), value)
    assert compared > 150000


def test_mul_sign_of_zero():
    assert fp16.mul(0x8000, 0x3C00) == 0x8000
    assert fp16.mul(0x8000, 0xBC00) == 0x0000
    assert fp16.mul(0x8001, 0x3C00) == 0x8000
    assert fp16.add(0x8000, 0x8000) == 0x8000
    assert fp16.add(0x8000, 0x0000) == 0x0000


# min, max, compares, select

def test_min_max_rules():
    assert fp16.vmin(0x8000, 0x0000) == 0x8000
    assert fp16.vmax(0x8000, 0x0000) == 0x0000
    assert fp16.vmin(0x0000, 0x8000) == 0x8000
    assert fp16.vmin(0x7C01, 0x3C00) == 0x3C00
    assert fp16.vmax(0x3C00, 0xFE00) == 0x3C00
    assert fp16.vmin(0x7C01, 0xFFFF) == fp16.NAN
    assert fp16.vmin(0x0001, 0x3C00) == 0x0000
    assert fp16.vmax(0x8001, 0xBC00) == 0x8000
    assert fp16.vmin(0xFC00, 0xFBFF) == 0xFC00
    assert fp16.vmax(0x7C00, 0x7BFF) == 0x7C00


def compare_reference(a, b):
    x, y = fp16.to_float(fp16.flush(a)), fp16.to_float(fp16.flush(b))
    return x < y, x >= y, x == y, x != y


def test_compares_random():
    rng = random.Random(14)
    for _ in range(30000):
        a, b = operand(rng), operand(rng)
        if rng.random() < 0.1:
            b = a ^ rng.choice((0, 0x8000, 1))
        expected = [fp16.ONE if flag else 0 for flag in compare_reference(a, b)]
        assert [fp16.slt(a, b), fp16.sge(a, b), fp16.seq(a, b), fp16.sne(a, b)] == expected


def test_min_max_random():
    rng = random.Random(15)
    for _ in range(30000):
        a, b = operand(rng), operand(rng)
        fa, fb = fp16.flush(a), fp16.flush(b)
        x, y = fp16.to_float(fa), fp16.to_float(fb)
        if math.isnan(x) and math.isnan(y):
            low = high = fp16.NAN
        elif math.isnan(x):
            low = high = fb
        elif math.isnan(y):
            low = high = fa
        else:
            # -0 sorts below +0
            key_a = (x, -fp16.sign(fa))
            key_b = (y, -fp16.sign(fb))
            low, high = (fa, fb) if key_a <= key_b else (fb, fa)
        assert fp16.vmin(a, b) == low
        assert fp16.vmax(a, b) == high


def test_sel_passes_values_unchanged():
    assert fp16.sel(0x8000, 0x0001, 0x7C01) == 0x0001
    assert fp16.sel(0x8001, 0x0001, 0x7C01) == 0x0001
    assert fp16.sel(0xBC00, 0x0001, 0x7C01) == 0x7C01
    assert fp16.sel(0x7E00, 0x0001, 0x7C01) == 0x7C01
    assert fp16.sel(0x7C00, 0x1234, 0x5678) == 0x1234
    assert fp16.mov(0x7C01) == 0x7C01


# conversions

def test_f2i_exhaustive():
    for a in range(0x10000):
        value, guard, round_bit, sticky = fp16.f2i(a)
        flushed = fp16.flush(a)
        if fp16.is_nan(flushed):
            assert (value, guard, round_bit, sticky) == (0, 0, 0, 0)
            continue
        if fp16.is_inf(flushed):
            assert value == (0x8000 if fp16.sign(a) else 0x7FFF)
            continue
        x = exact(flushed)
        whole = math.trunc(x)
        assert value == max(-32768, min(32767, whole)) & 0xFFFF, hex(a)
        rest = abs(x) - abs(whole)
        assert guard == (1 if rest >= Fraction(1, 2) else 0), hex(a)
        assert round_bit == (1 if (rest * 4) % 2 >= 1 else 0), hex(a)
        assert sticky == (0 if (rest * 4).denominator == 1 else 1), hex(a)
        assert fp16.f2i_rne(a) == max(-32768, min(32767, round(x))) & 0xFFFF, hex(a)


def test_i2f_exhaustive():
    for a in range(0x10000):
        value = a - 0x10000 if a & 0x8000 else a
        assert fp16.i2f(a) == half_bits(float(value)), hex(a)


# table functions

SPECIALS = {
    # input: (rcp, rsq, ex2, lg2)
    0x0000: (0x7C00, 0x7C00, 0x3C00, 0xFC00),
    0x8000: (0xFC00, 0xFC00, 0x3C00, 0xFC00),
    0x0001: (0x7C00, 0x7C00, 0x3C00, 0xFC00),
    0x83FF: (0xFC00, 0xFC00, 0x3C00, 0xFC00),
    0x7C00: (0x0000, 0x0000, 0x7C00, 0x7C00),
    0xFC00: (0x8000, fp16.NAN, 0x0000, fp16.NAN),
    0x7E00: (fp16.NAN,) * 4,
    0xFD55: (fp16.NAN,) * 4,
    0xBC00: (0xBC00, fp16.NAN, 0x3800, fp16.NAN),
    0x3C00: (0x3C00, 0x3C00, 0x4000, 0x0000),
    0x4C00: (0x2C00, 0x3400, 0x7C00, 0x4400),   # 16
    0xCB80: (0xAC44, fp16.NAN, 0x0000, fp16.NAN),   # -15
    0xCB00: (0xAC92, fp16.NAN, 0x0400, fp16.NAN),   # -14
    0x7800: (0x0000, 0x1DA8, 0x7C00, 0x4B80),   # 2^15
    0x7400: (0x0400, 0x2000, 0x7C00, 0x4B00),   # 2^14
}


@pytest.mark.parametrize("a", sorted(SPECIALS))
def test_table_function_specials(a):
    assert (fp16.rcp(a), fp16.rsq(a), fp16.ex2(a), fp16.lg2(a)) == SPECIALS[a]


def positive_normals():
    return range(0x0400, 0x7C00)


def test_rcp_exhaustive():
    previous = None
    for a in positive_normals():
        result = fp16.rcp(a)
        assert fp16.rcp(a | 0x8000) == result | 0x8000
        x = float(exact(a))
        if 1 / x < 2.0 ** -14:
            assert result == 0
        else:
            assert abs(fp16.to_float(result) - 1 / x) <= 2.0 ** -10 / x, hex(a)
        if previous is not None:
            assert result <= previous, hex(a)
        previous = result


def test_rsq_exhaustive():
    previous = None
    for a in positive_normals():
        result = fp16.rsq(a)
        assert fp16.rsq(a | 0x8000) == fp16.NAN
        reference = 1 / math.sqrt(float(exact(a)))
        assert abs(fp16.to_float(result) - reference) <= 2.0 ** -10 * reference, hex(a)
        if previous is not None:
            assert result <= previous, hex(a)
        previous = result


def test_ex2_exhaustive():
    # negative patterns in decreasing magnitude, then positive ones
    ordered = list(range(0xFBFF, 0x8000, -1)) + list(range(0x0000, 0x7C00))
    previous = None
    for a in ordered:
        result = fp16.ex2(a)
        assert fp16.is_finite(result) or fp16.is_inf(result)
        assert fp16.sign(result) == 0
        x = float(exact(a))
        if x >= 16:
            assert result == fp16.POS_INF
        elif x < -14:
            # 2^x is below the smallest normal
            assert result == fp16.POS_ZERO, hex(a)
        else:
            reference = 2.0 ** x
            assert abs(fp16.to_float(result) - reference) <= 2.0 ** -9 * reference, hex(a)
        if previous is not None:
            assert result >= previous, hex(a)
        previous = result


def test_lg2_exhaustive():
    previous = None
    for a in positive_normals():
        result = fp16.lg2(a)
        assert fp16.lg2(a | 0x8000) == fp16.NAN
        reference = math.log2(float(exact(a)))
        value = fp16.to_float(result)
        ulp = 2.0 ** (math.floor(math.log2(abs(value))) - 10) if value else 2.0 ** -24
        assert abs(value - reference) <= ulp / 2 + 2.0 ** -11, hex(a)
        key = fp16.to_float(result)
        if previous is not None:
            assert key >= previous, hex(a)
        previous = key


def formula_result(name, a):
    """The table path written as values: y from the table, then the scaling."""
    exponent = ((a >> 10) & 0x1F) - 15
    m = a & 0x3FF
    if name == "rcp":
        if m == 0:
            value = 2.0 ** -exponent
        else:
            value = 2.0 ** (-exponent - 1) * (1 + ((tables.interpolate(tables.RCP, m) - 4096) >> 2) / 1024)
    elif name == "rsq":
        q = exponent // 2
        if exponent % 2 == 0 and m == 0:
            value = 2.0 ** -q
        else:
            table = tables.RSQ_EVEN if exponent % 2 == 0 else tables.RSQ_ODD
            value = 2.0 ** (-q - 1) * (1 + ((tables.interpolate(table, m) - 4096) >> 2) / 1024)
    elif name == "ex2":
        x = math.floor(float(exact(a)) * 1024)
        value = 2.0 ** (x >> 10) * (1 + ((tables.interpolate(tables.EX2, x & 1023) - 4096) >> 2) / 1024)
    else:
        value = (exponent * 4096 + tables.interpolate(tables.LG2, m)) / 4096
    if value != 0 and abs(value) < 2.0 ** -14:
        return fp16.POS_ZERO
    return half_bits(value)


def test_table_functions_follow_formula():
    rng = random.Random(16)
    inputs = list(range(0x3C00, 0x4000)) + [rng.randrange(0x0400, 0x7C00) for _ in range(3000)]
    for a in inputs:
        assert fp16.rcp(a) == formula_result("rcp", a), hex(a)
        assert fp16.rsq(a) == formula_result("rsq", a), hex(a)
        assert fp16.lg2(a) == formula_result("lg2", a), hex(a)
        if float(exact(a)) < 16:
            assert fp16.ex2(a) == formula_result("ex2", a), hex(a)
            assert fp16.ex2(a | 0x8000) == formula_result("ex2", a | 0x8000), hex(a)


def test_table_interpolation_rule():
    # 0x3C21: i = 1, f = 1, y = 7944 + ((7710 - 7944) * 1 >> 5) = 7936
    y = tables.interpolate(tables.RCP, 0x021)
    assert y == 7936
    assert fp16.rcp(0x3C21) == fp16.make(0, 14, (7936 - 4096) >> 2)


# dispatch and the B0 hooks

def test_vector_and_scalar_dispatch():
    assert fp16.vector_op(fp16.VOP_NOP, 1, 2, 3) is None
    assert fp16.vector_op(12, 1, 2, 3) is None
    assert fp16.vector_op(fp16.VOP_SEL, 0xBC00, 1, 2) == 2
    assert fp16.scalar_op(fp16.SOP_NOP, 1, 2, 3) is None
    assert fp16.scalar_op(9, 1, 2, 3) is None
    assert fp16.scalar_op(fp16.SOP_F2I, 0x4100, 0, 0, rnd=1) == 2
    assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=1) == 3
    assert fp16.scalar_op(fp16.SOP_F2I, 0x4100, 0, 0, rnd=1, revision="B0") == 2
    assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=1, revision="B0") == 4
    assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=0, revision="B0") == 3


def test_overflow_predicate():
    assert fp16.vector_overflow(fp16.VOP_MUL, 0x5BFF, 0x5C00 + 1)
    assert not fp16.vector_overflow(fp16.VOP_MUL, 0x5BFF, 0x5C00)
    assert not fp16.vector_overflow(fp16.VOP_MUL, 0x7C00, 0x3C00)
    assert fp16.vector_overflow(fp16.VOP_ADD, 0x7BFF, 0x7BFF, 0)
    assert not fp16.vector_overflow(fp16.VOP_MIN, 0x7BFF, 0x7BFF, 0)
    assert fp16.scalar_overflow(fp16.SOP_EX2, 0x4C00, 0, 0)
    assert not fp16.scalar_overflow(fp16.SOP_EX2, 0x7C00, 0, 0)
    assert fp16.scalar_overflow(fp16.SOP_MAD, 0x7BFF, 0x4000, 0x0000)
    assert not fp16.scalar_overflow(fp16.SOP_MAD, 0x7BFF, 0x4000, 0x7E00)
    assert not fp16.scalar_overflow(fp16.SOP_RCP, 0x0000, 0, 0)


# the same infinity with and without an overflow, as revision B0 must tell them apart
@pytest.mark.parametrize(
    "vop, a, b, c, result, overflow",
    [
        (fp16.VOP_MUL, 0x7BFF, 0x4000, 0x0000, 0x7C00, True),    # 65504 x 2
        (fp16.VOP_MUL, 0xFBFF, 0x4000, 0x0000, 0xFC00, True),    # -65504 x 2
        (fp16.VOP_MUL, 0x7C00, 0x3C00, 0x0000, 0x7C00, False),   # inf x 1
        (fp16.VOP_MUL, 0x7BFF, 0x4000, 0x7C00, 0x7C00, True),    # c is not an operand of MUL
        (fp16.VOP_ADD, 0x7BFF, 0x7BFF, 0x0000, 0x7C00, True),    # 65504 + 65504
        (fp16.VOP_ADD, 0x7BFF, 0x4C00, 0x0000, 0x7C00, True),    # 65520 is a tie, rounded up to 2^16
        (fp16.VOP_ADD, 0x7BFF, 0x4BFF, 0x0000, 0x7BFF, False),   # just below the tie
        (fp16.VOP_ADD, 0x7BFF, 0x7C00, 0x0000, 0x7C00, False),   # infinite operand
        (fp16.VOP_MAD, 0x7BFF, 0x4000, 0xFBFF, 0x7BFF, False),   # the product leaves the range, the sum does not
        (fp16.VOP_MAD, 0x7BFF, 0x4000, 0x7C00, 0x7C00, False),
        (fp16.VOP_MAD, 0x7BFF, 0x4000, 0x7E00, 0x7E00, False),   # NaN operands
        (fp16.VOP_MUL, 0x7E00, 0x4000, 0x0000, 0x7E00, False),
        (fp16.VOP_ADD, 0x7C01, 0x7BFF, 0x0000, 0x7E00, False),
        (fp16.VOP_MUL, 0x03FF, 0x7BFF, 0x0000, 0x0000, False),   # subnormal read as zero
        (fp16.VOP_MAX, 0x7BFF, 0x7C00, 0x0000, 0x7C00, False),
        (fp16.VOP_MOV, 0x7C00, 0x0000, 0x0000, 0x7C00, False),
    ])
def test_vector_overflow_cases(vop, a, b, c, result, overflow):
    assert fp16.vector_op(vop, a, b, c) == result
    assert fp16.vector_overflow(vop, a, b, c) is overflow


@pytest.mark.parametrize(
    "sop, a, b, c, result, overflow",
    [
        (fp16.SOP_MAD, 0x7BFF, 0x4000, 0x0000, 0x7C00, True),    # 65504 x 2
        (fp16.SOP_MAD, 0x7C00, 0x3C00, 0x0000, 0x7C00, False),   # inf x 1
        (fp16.SOP_MAD, 0x7BFF, 0x3C00, 0x7BFF, 0x7C00, True),    # 65504 + 65504
        (fp16.SOP_MAD, 0x7E00, 0x4000, 0x7BFF, 0x7E00, False),   # NaN operand
        (fp16.SOP_EX2, 0x4C00, 0x0000, 0x0000, 0x7C00, True),    # EX2(16)
        (fp16.SOP_EX2, 0x7BFF, 0x0000, 0x0000, 0x7C00, True),
        (fp16.SOP_EX2, 0x7C00, 0x0000, 0x0000, 0x7C00, False),   # EX2(+inf)
        (fp16.SOP_EX2, 0x4BFF, 0x0000, 0x0000, 0x7BF5, False),   # EX2(15.99)
        (fp16.SOP_EX2, 0x7E00, 0x0000, 0x0000, 0x7E00, False),
        (fp16.SOP_EX2, 0xCC00, 0x0000, 0x0000, 0x0000, False),
        (fp16.SOP_RCP, 0x0000, 0x0000, 0x0000, 0x7C00, False),   # RCP(0)
        (fp16.SOP_RCP, 0x8001, 0x0000, 0x0000, 0xFC00, False),   # subnormal read as -0
        (fp16.SOP_RSQ, 0x0000, 0x0000, 0x0000, 0x7C00, False),
        (fp16.SOP_LG2, 0x0000, 0x0000, 0x0000, 0xFC00, False),
        (fp16.SOP_LG2, 0x7C00, 0x0000, 0x0000, 0x7C00, False),
        (fp16.SOP_I2F, 0x7FFF, 0x0000, 0x0000, 0x7800, False),
        (fp16.SOP_MOV, 0x7C00, 0x0000, 0x0000, 0x7C00, False),
    ])
def test_scalar_overflow_cases(sop, a, b, c, result, overflow):
    assert fp16.scalar_op(sop, a, b, c) == result
    assert fp16.scalar_overflow(sop, a, b, c) is overflow


def reference_overflow(a, b, c):
    """Finite a * b + c whose rounded magnitude, with an unbounded exponent, reaches 2^16."""
    a, b, c = fp16.flush(a), fp16.flush(b), fp16.flush(c)
    if not all(fp16.is_finite(x) for x in (a, b, c)):
        return False
    total = abs(exact(a) * exact(b) + exact(c))
    if total == 0:
        return False
    exponent = 0
    while total >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while total < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(total / Fraction(2) ** (exponent - 10))
    return significand * Fraction(2) ** (exponent - 10) >= 2 ** 16


def test_overflow_against_reference():
    rng = random.Random(11)
    seen = 0
    for _ in range(6000):
        a = operand(rng)
        b = fp16.make(rng.getrandbits(1), rng.randint(14, 30), rng.getrandbits(10))
        c = operand(rng) if rng.random() < 0.5 else fp16.make(rng.getrandbits(1), 30, rng.getrandbits(10))
        expected = reference_overflow(a, b, c)
        seen += expected
        assert fp16.vector_overflow(fp16.VOP_MAD, a, b, c) is expected, (hex(a), hex(b), hex(c))
        assert fp16.scalar_overflow(fp16.SOP_MAD, a, b, c) is expected
        assert fp16.vector_overflow(fp16.VOP_MUL, a, b, c) is reference_overflow(a, b, fp16.NEG_ZERO)
        assert fp16.vector_overflow(fp16.VOP_ADD, a, c, b) is reference_overflow(a, fp16.ONE, c)
    assert seen > 300


def test_overflow_of_one_operand_functions():
    # only EX2 of a finite 16 or more overflows; every other infinity has an infinite or zero input
    for a in range(1 << 16):
        finite = fp16.is_finite(a)
        assert fp16.scalar_overflow(fp16.SOP_EX2, a) is (finite and exact(a) >= 16)
        for sop in (fp16.SOP_F2I, fp16.SOP_I2F, fp16.SOP_RCP, fp16.SOP_RSQ, fp16.SOP_LG2, fp16.SOP_MOV):
            assert not fp16.scalar_overflow(sop, a)
            if sop in (fp16.SOP_RCP, fp16.SOP_RSQ, fp16.SOP_LG2) and fp16.is_inf(fp16.scalar_op(sop, a, 0, 0)):
                assert not finite or fp16.is_zero(fp16.flush(a))
