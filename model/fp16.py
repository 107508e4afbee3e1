"""Bit-exact FP16 arithmetic of the vector lanes and the scalar unit.

Every value is a 16-bit integer holding an IEEE 754 binary16 pattern (or a
signed 16-bit integer in two's complement for F2I results and I2F operands).
Results are formed with exact integer arithmetic and rounded once.

Readings of the specification that the text leaves open:

- MIN and MAX return the flushed operand, so a subnormal operand comes back
  as a zero of its sign (only MOV and the values passed by SEL are unchanged).
- The flush to zero of MAD, MUL and ADD results applies to the magnitude after
  rounding with an unbounded exponent, so an exact result just below 2^-14 that
  rounds up to 2^-14 is kept.
- SEL tests its condition as the compares do: -0 >= 0 is true, and a NaN
  condition selects c.
- F2I of an infinity saturates (+inf gives 32767, -inf gives -32768), with
  guard, round and sticky 0. NaN gives 0 with all three bits 0.
- The B0 overflow flag counts a finite-operand operation whose result is an
  infinity, for MAD, MUL, ADD, the scalar MAD and EX2. RCP, RSQ and LG2 of
  zero are divisions by zero in IEEE terms and are not counted.
"""

from fractions import Fraction

from . import tables

POS_ZERO = 0x0000
NEG_ZERO = 0x8000
POS_INF = 0x7C00
NEG_INF = 0xFC00
NAN = 0x7E00
ONE = 0x3C00
MAX_FINITE = 0x7BFF

BIAS = 15
FRACTION_BITS = 10
MIN_EXPONENT = -14
MAX_EXPONENT = 15

VOP_NOP, VOP_MAD, VOP_MUL, VOP_ADD, VOP_MIN, VOP_MAX = range(6)
VOP_SLT, VOP_SGE, VOP_SEQ, VOP_SNE, VOP_MOV, VOP_SEL = range(6, 12)
VOP_NAMES = ("nop", "mad", "mul", "add", "min", "max",
             "slt", "sge", "seq", "sne", "mov", "sel")

SOP_NOP, SOP_MAD, SOP_F2I, SOP_I2F, SOP_RCP = range(5)
SOP_RSQ, SOP_EX2, SOP_LG2, SOP_MOV = range(5, 9)
SOP_NAMES = ("nop", "mad", "f2i", "i2f", "rcp", "rsq", "ex2", "lg2", "mov")


# field access

def sign(a):
    return (a >> 15) & 1


def exponent_field(a):
    return (a >> 10) & 0x1F


def fraction_field(a):
    return a & 0x3FF


def is_nan(a):
    return exponent_field(a) == 31 and fraction_field(a) != 0


def is_inf(a):
    return (a & 0x7FFF) == 0x7C00


def is_zero(a):
    return (a & 0x7FFF) == 0


def is_subnormal(a):
    return exponent_field(a) == 0 and fraction_field(a) != 0


def is_finite(a):
    return exponent_field(a) != 31


def flush(a):
    """Read a subnormal as a zero of the same sign."""
    return a & 0x8000 if exponent_field(a) == 0 else a


def make(sign_bit, biased_exponent, fraction):
    return (sign_bit << 15) | (biased_exponent << 10) | fraction


def zero(sign_bit):
    return NEG_ZERO if sign_bit else POS_ZERO


def inf(sign_bit):
    return NEG_INF if sign_bit else POS_INF


# conversion to and from exact values

def to_fraction(a):
    """Exact value of a finite pattern (subnormals included, not flushed)."""
    if not is_finite(a):
        raise ValueError(f"{a:#06x} is not finite")
    magnitude = fraction_field(a)
    scale = exponent_field(a)
    if scale:
        magnitude |= 0x400
    else:
        scale = 1
    value = Fraction(magnitude) * Fraction(2) ** (scale - BIAS - FRACTION_BITS)
    return -value if sign(a) else value


def to_float(a):
    if is_nan(a):
        return float("nan")
    if is_inf(a):
        return float("-inf") if sign(a) else float("inf")
    if is_zero(a):
        return -0.0 if sign(a) else 0.0
    return float(to_fraction(a))


def _significand(a):
    """(sign, integer significand, power of two) of a flushed finite pattern."""
    return sign(a), fraction_field(a) | 0x400, exponent_field(a) - BIAS - FRACTION_BITS


def round_scaled(sign_bit, magnitude, power):
    """Round (-1)^sign * magnitude * 2^power to FP16.

    One rounding to 11 significant bits, nearest even, with an unbounded
    exponent, then a magnitude of 2^16 or more becomes infinity and one below
    2^-14 becomes zero of the sign.  Zero magnitude gives zero of the sign.
    """
    if magnitude == 0:
        return zero(sign_bit)

    shift = magnitude.bit_length() - 11
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 0x800:
                kept = 0x400
                shift += 1
    else:
        kept = magnitude << -shift

    unbiased = power + shift + FRACTION_BITS
    if unbiased > MAX_EXPONENT:
        return inf(sign_bit)
    if unbiased < MIN_EXPONENT:
        return zero(sign_bit)
    return make(sign_bit, unbiased + BIAS, kept & 0x3FF)


def round_fraction(value):
    """Round an exact rational to FP16 by the same rule as round_scaled.

    An exact zero gives +0.
    """
    value = Fraction(value)
    sign_bit = 1 if value < 0 else 0
    value = abs(value)
    if value == 0:
        return POS_ZERO

    # scale to an integer with at least 12 significant bits, keep a sticky bit
    power = value.numerator.bit_length() - value.denominator.bit_length() - 14
    scaled = value / Fraction(2) ** power
    whole = scaled.numerator // scaled.denominator
    sticky = 1 if whole * scaled.denominator != scaled.numerator else 0
    return round_scaled(sign_bit, (whole << 1) | sticky, power - 1)


# multiply-add

def _mad_exact(a, b, c):
    """Exact a * b + c of flushed finite operands as (sign, magnitude, power).

    Returns None for an exact zero sum of nonzero terms.
    """
    product_zero = is_zero(a) or is_zero(b)
    product_sign = sign(a) ^ sign(b)

    if product_zero and is_zero(c):
        return (product_sign & sign(c), 0, 0)
    if product_zero:
        return _significand(c)

    sign_a, mag_a, pow_a = _significand(a)
    sign_b, mag_b, pow_b = _significand(b)
    product = mag_a * mag_b
    product_power = pow_a + pow_b
    if is_zero(c):
        return (product_sign, product, product_power)

    sign_c, mag_c, pow_c = _significand(c)
    base = min(product_power, pow_c)
    term_p = product << (product_power - base)
    term_c = mag_c << (pow_c - base)
    total = (-term_p if product_sign else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return None
    return (1 if total < 0 else 0, abs(total), base)


def mad(a, b, c):
    """a * b + c, fused, one rounding."""
    a, b, c = flush(a), flush(b), flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    product_inf = is_inf(a) or is_inf(b)
    product_sign = sign(a) ^ sign(b)
    if product_inf:
        if is_zero(a) or is_zero(b):
            return NAN
        if is_inf(c) and sign(c) != product_sign:
            return NAN
        return inf(product_sign)
    if is_inf(c):
        return c

    exact = _mad_exact(a, b, c)
    if exact is None:
        return POS_ZERO
    return round_scaled(*exact)


def mul(a, b):
    return mad(a, b, NEG_ZERO)


def add(a, b):
    return mad(a, ONE, b)


# min, max and compares

def _order_key(a):
    # total order of non-NaN patterns with -0 below +0
    return -(a & 0x7FFF) - 1 if sign(a) else a


def vmin(a, b):
    a, b = flush(a), flush(b)
    if is_nan(a) and is_nan(b):
        return NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if _order_key(a) <= _order_key(b) else b


def vmax(a, b):
    a, b = flush(a), flush(b)
    if is_nan(a) and is_nan(b):
        return NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if _order_key(a) >= _order_key(b) else b


def _compare_key(a):
    # numeric order with -0 equal to +0
    return 0 if is_zero(a) else _order_key(a)


def _compare(a, b):
    """(a_key, b_key) of flushed operands, or None when either is NaN."""
    a, b = flush(a), flush(b)
    if is_nan(a) or is_nan(b):
        return None
    return _compare_key(a), _compare_key(b)


def _boolean(condition):
    return ONE if condition else POS_ZERO


def slt(a, b):
    keys = _compare(a, b)
    return _boolean(keys is not None and keys[0] < keys[1])


def sge(a, b):
    keys = _compare(a, b)
    return _boolean(keys is not None and keys[0] >= keys[1])


def seq(a, b):
    keys = _compare(a, b)
    return _boolean(keys is not None and keys[0] == keys[1])


def sne(a, b):
    keys = _compare(a, b)
    return _boolean(keys is None or keys[0] != keys[1])


def sel(a, b, c):
    """b if a >= 0, else c; b and c pass unchanged."""
    return b if sge(a, POS_ZERO) == ONE else c


def mov(a):
    return a


# conversions

def _f2i_parts(a):
    """(sign, truncated magnitude, guard, round, sticky) of a flushed finite a."""
    sign_bit, magnitude, power = _significand(a) if not is_zero(a) else (sign(a), 0, 0)
    if magnitude == 0:
        return sign_bit, 0, 0, 0, 0
    if power >= 0:
        return sign_bit, magnitude << power, 0, 0, 0
    shift = -power
    whole = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    # rest / 2^shift is the fraction below the binary point
    guard = (rest >> (shift - 1)) & 1
    round_bit = (rest >> (shift - 2)) & 1 if shift >= 2 else 0
    sticky = 1 if shift >= 3 and rest & ((1 << (shift - 2)) - 1) else 0
    return sign_bit, whole, guard, round_bit, sticky


def _saturate(sign_bit, magnitude):
    value = -magnitude if sign_bit else magnitude
    value = max(-32768, min(32767, value))
    return value & 0xFFFF


def f2i(a):
    """FP16 to signed 16-bit, toward zero: (value, guard, round, sticky)."""
    a = flush(a)
    if is_nan(a):
        return 0, 0, 0, 0
    if is_inf(a):
        return (0x8000 if sign(a) else 0x7FFF), 0, 0, 0
    sign_bit, whole, guard, round_bit, sticky = _f2i_parts(a)
    return _saturate(sign_bit, whole), guard, round_bit, sticky


def f2i_rne(a):
    """Revision B0 F2I with rnd = 1: nearest even, then saturation."""
    a = flush(a)
    if is_nan(a):
        return 0
    if is_inf(a):
        return 0x8000 if sign(a) else 0x7FFF
    sign_bit, whole, guard, round_bit, sticky = _f2i_parts(a)
    if guard and (round_bit or sticky or whole & 1):
        whole += 1
    return _saturate(sign_bit, whole)


def i2f(a):
    """Signed 16-bit integer to FP16, nearest even."""
    value = a - 0x10000 if a & 0x8000 else a
    return round_scaled(1 if value < 0 else 0, abs(value), 0) if value else POS_ZERO


# table functions

def _table_result(sign_bit, unbiased, y):
    """Normalize 2^unbiased * y / 4096 with y in [4096, 8192)."""
    if unbiased < MIN_EXPONENT:
        return zero(sign_bit)
    if unbiased > MAX_EXPONENT:
        return inf(sign_bit)
    return make(sign_bit, unbiased + BIAS, (y - 4096) >> 2)


def _power_of_two(sign_bit, unbiased):
    if unbiased < MIN_EXPONENT:
        return zero(sign_bit)
    if unbiased > MAX_EXPONENT:
        return inf(sign_bit)
    return make(sign_bit, unbiased + BIAS, 0)


def rcp(a):
    a = flush(a)
    if is_nan(a):
        return NAN
    if is_inf(a):
        return zero(sign(a))
    if is_zero(a):
        return inf(sign(a))

    unbiased = exponent_field(a) - BIAS
    m = fraction_field(a)
    if m == 0:
        return _power_of_two(sign(a), -unbiased)
    return _table_result(sign(a), -unbiased - 1, tables.interpolate(tables.RCP, m))


def rsq(a):
    a = flush(a)
    if is_nan(a):
        return NAN
    if is_zero(a):
        return inf(sign(a))
    if sign(a):
        return NAN
    if is_inf(a):
        return POS_ZERO

    unbiased = exponent_field(a) - BIAS
    m = fraction_field(a)
    half = unbiased >> 1
    if unbiased & 1 == 0:
        if m == 0:
            return _power_of_two(0, -half)
        y = tables.interpolate(tables.RSQ_EVEN, m)
    else:
        y = tables.interpolate(tables.RSQ_ODD, m)
    return _table_result(0, -half - 1, y)


def ex2(a):
    a = flush(a)
    if is_nan(a):
        return NAN
    if is_zero(a):
        return ONE

    if is_inf(a):
        return POS_ZERO if sign(a) else POS_INF
    value = to_fraction(a)
    if value >= 16:
        return POS_INF
    if value < -15:
        return POS_ZERO

    scaled = value * 1024
    whole = scaled.numerator // scaled.denominator
    n = whole >> 10
    g = whole & 1023
    return _table_result(0, n, tables.interpolate(tables.EX2, g))


def lg2(a):
    a = flush(a)
    if is_nan(a):
        return NAN
    if is_zero(a):
        return NEG_INF
    if sign(a):
        return NAN
    if is_inf(a):
        return POS_INF

    unbiased = exponent_field(a) - BIAS
    total = unbiased * 4096 + tables.interpolate(tables.LG2, fraction_field(a))
    if total == 0:
        return POS_ZERO
    return round_scaled(1 if total < 0 else 0, abs(total), -12)


# dispatch by operation code

def vector_op(vop, a, b, c):
    """Lane result, or None for NOP and undefined codes (no write)."""
    if vop == VOP_MAD:
        return mad(a, b, c)
    if vop == VOP_MUL:
        return mul(a, b)
    if vop == VOP_ADD:
        return add(a, b)
    if vop == VOP_MIN:
        return vmin(a, b)
    if vop == VOP_MAX:
        return vmax(a, b)
    if vop == VOP_SLT:
        return slt(a, b)
    if vop == VOP_SGE:
        return sge(a, b)
    if vop == VOP_SEQ:
        return seq(a, b)
    if vop == VOP_SNE:
        return sne(a, b)
    if vop == VOP_MOV:
        return mov(a)
    if vop == VOP_SEL:
        return sel(a, b, c)
    return None


def scalar_op(sop, a, b, c, rnd=0, revision="A0"):
    """Scalar result, or None for NOP and undefined codes (no write).

    rnd selects nearest-even F2I in revision B0 and is ignored in A0.
    """
    if sop == SOP_MAD:
        return mad(a, b, c)
    if sop == SOP_F2I:
        if revision == "B0" and rnd:
            return f2i_rne(a)
        return f2i(a)[0]
    if sop == SOP_I2F:
        return i2f(a)
    if sop == SOP_RCP:
        return rcp(a)
    if sop == SOP_RSQ:
        return rsq(a)
    if sop == SOP_EX2:
        return ex2(a)
    if sop == SOP_LG2:
        return lg2(a)
    if sop == SOP_MOV:
        return mov(a)
    return None


def vector_defined(vop):
    return 0 <= vop < len(VOP_NAMES)


def scalar_defined(sop):
    return 0 <= sop < len(SOP_NAMES)


# revision B0 overflow flag

def _all_finite(*operands):
    return all(is_finite(flush(x)) for x in operands)


def vector_overflow(vop, a, b, c=0):
    """True when a finite-operand MAD, MUL or ADD gives an infinity."""
    if vop == VOP_MAD:
        return _all_finite(a, b, c) and is_inf(mad(a, b, c))
    if vop == VOP_MUL:
        return _all_finite(a, b) and is_inf(mul(a, b))
    if vop == VOP_ADD:
        return _all_finite(a, b) and is_inf(add(a, b))
    return False


def scalar_overflow(sop, a, b=0, c=0):
    """True when a finite-operand scalar MAD or EX2 gives an infinity."""
    if sop == SOP_MAD:
        return _all_finite(a, b, c) and is_inf(mad(a, b, c))
    if sop == SOP_EX2:
        return _all_finite(a) and is_inf(ex2(a))
    return False
