"""Test vectors for the vector lane and the scalar unit.

    python3 -m model.vectors OUTDIR [--count N] [--seed S] [--exhaustive]

Two files are written, one vector a line, every field in hex and separated by
single spaces, with no comment lines so that $fscanf can read them directly:

    vector_lane.txt   vop a b c result overflow
    scalar_unit.txt   sop rnd a b c result guard round sticky overflow

vop and sop are one digit, rnd, guard, round, sticky and overflow one bit, the
others four digits.  guard, round and sticky are the F2I final-stage bits and 0
for every other operation.  overflow is the FP16 overflow that A0 registers
beside the result for revision B0.  NOP and undefined codes are not written,
because the units give any value for them.

Each defined operation gets a fixed set of corner operands (zeros,
subnormals, infinities, NaNs, extreme finite values, rounding ties, overflow
and underflow boundaries, every table segment) followed by N operand sets
drawn at random with the same bias.  --exhaustive adds every 16-bit input of
each one-operand scalar operation.
"""

import argparse
import os
import random
import sys
from fractions import Fraction

from . import fp16

CORNERS = (
    0x0000, 0x8000,                 # zeros
    0x0001, 0x8001, 0x03FF, 0x83FF,  # subnormals
    0x0200, 0x8200,
    0x0400, 0x8400, 0x0401, 0x8401,  # smallest normals
    0x3C00, 0xBC00, 0x3BFF, 0x3C01,  # one and its neighbours
    0xBBFF, 0xBC01,
    0x3800, 0xB800, 0x4000, 0xC000,  # 0.5 and 2
    0x3E00, 0xBE00,                  # 1.5
    0x7BFF, 0xFBFF, 0x7BFE, 0x7800,  # largest finite
    0x7C00, 0xFC00,                  # infinities
    0x7E00, 0xFE00, 0x7C01, 0xFFFF,  # NaNs
    0x7D00,
    0x5BFF, 0x5C00, 0x7000,          # 255.875, 256, 8192
    0x2000, 0x0800, 0x1000,          # small normals
)

INTEGER_CORNERS = (
    0x0000, 0x0001, 0xFFFF, 0x0002, 0xFFFE,
    0x07FF, 0x0800, 0x0801, 0x0802, 0x0803, 0x0805,
    0xF7FF, 0xF800, 0xF7FD, 0xF7FB,
    0x0FFF, 0x1001, 0x1002, 0x1003, 0x1006, 0x100A,
    0x7FFF, 0x7FFE, 0x7FF0, 0x7FEF, 0x7FE0,
    0x8000, 0x8001, 0x8010, 0x8011,
    0x4000, 0xC000, 0x2AAA, 0xD555,
)


# operand generators

def random_normal(rng, low=1, high=30):
    return fp16.make(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(10))


def short_mantissa(rng, bits):
    """A fraction field with at most bits significant bits below the hidden one."""
    if bits <= 0:
        return 0
    return (rng.getrandbits(bits) << (10 - bits)) & 0x3FF


def random_operand(rng):
    """Any pattern, biased toward the values where rounding and specials meet."""
    pick = rng.random()
    if pick < 0.15:
        return rng.choice(CORNERS)
    if pick < 0.35:
        return rng.getrandbits(16)
    if pick < 0.70:
        return random_normal(rng, 10, 20)
    if pick < 0.80:
        return fp16.make(rng.getrandbits(1), rng.randint(1, 30), short_mantissa(rng, rng.randint(0, 6)))
    if pick < 0.85:
        return fp16.make(rng.getrandbits(1), 0, rng.getrandbits(10))
    if pick < 0.92:
        return random_normal(rng, 26, 30)
    return random_normal(rng, 1, 5)


def neighbours(value, spread=2):
    """Patterns within spread units in the last place, same sign, finite."""
    result = []
    for step in range(-spread, spread + 1):
        candidate = value + step
        if 0 <= candidate <= 0xFFFF and fp16.sign(candidate) == fp16.sign(value) \
                and fp16.is_finite(candidate):
            result.append(candidate)
    return result


def nearest(value):
    """FP16 pattern nearest to a rational, with the model's own rounding."""
    return fp16.round_fraction(value)


def rounding_case(a, b, c):
    """'tie', 'near' (one unit off a tie) or None for the exact a * b + c."""
    a, b, c = fp16.flush(a), fp16.flush(b), fp16.flush(c)
    if not all(fp16.is_finite(x) for x in (a, b, c)):
        return None
    exact = fp16._mad_exact(a, b, c)
    if exact is None:
        return None
    magnitude = exact[1]
    shift = magnitude.bit_length() - 11
    if shift <= 0:
        return None
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest == half:
        return "tie"
    if abs(rest - half) == 1:
        return "near"
    return None


def tie_operands(rng, vop, wanted, attempts=20000):
    """Operand sets whose exact result lies on or next to a rounding tie."""
    found = []
    for _ in range(attempts):
        if len(found) >= wanted:
            break
        a = fp16.make(rng.getrandbits(1), rng.randint(8, 22), short_mantissa(rng, rng.randint(2, 10)))
        if vop == fp16.VOP_ADD:
            distance = rng.randint(0, 13)
            exponent = max(1, fp16.exponent_field(a) - distance)
            b = fp16.make(rng.getrandbits(1), exponent, rng.getrandbits(10))
            operands = (a, b, 0)
            case = rounding_case(a, fp16.ONE, b)
        else:
            b = fp16.make(rng.getrandbits(1), rng.randint(8, 22), short_mantissa(rng, rng.randint(2, 10)))
            c = fp16.NEG_ZERO
            if vop == fp16.VOP_MAD:
                product_exponent = fp16.exponent_field(a) + fp16.exponent_field(b) - 15
                exponent = min(30, max(1, product_exponent + rng.randint(-12, 2)))
                c = fp16.make(rng.getrandbits(1), exponent, rng.getrandbits(10))
            operands = (a, b, c)
            case = rounding_case(a, b, c)
        if case:
            found.append(operands)
    return found


def boundary_operands(rng, vop, count):
    """Results next to 2^16 (overflow) and 2^-14 (flush), and cancellations."""
    sets = []
    for _ in range(count):
        a = random_normal(rng, 3, 28)
        value_a = fp16.to_fraction(a)
        target = rng.choice((65520, 65504, 65536, 2 ** -14, 2 ** -14 - 2 ** -25))
        target = target if rng.getrandbits(1) else -target
        if vop == fp16.VOP_ADD:
            for b in neighbours(nearest(target - value_a)):
                sets.append((a, b, 0))
            continue
        b = nearest(target / value_a)
        if not fp16.is_finite(b) or fp16.is_zero(b) or fp16.is_subnormal(b):
            continue
        for b_near in neighbours(b, 1):
            c = fp16.NEG_ZERO
            if vop == fp16.VOP_MAD:
                # cancellation against the rounded product
                c = fp16.mul(a, b_near) ^ 0x8000
                c = rng.choice(neighbours(c, 3) or [c])
            sets.append((a, b_near, c))
    return sets


# vector lane

def vector_cases(rng, count):
    binary = (fp16.VOP_MUL, fp16.VOP_ADD, fp16.VOP_MIN, fp16.VOP_MAX, fp16.VOP_SLT,
              fp16.VOP_SGE, fp16.VOP_SEQ, fp16.VOP_SNE)
    cases = []
    for vop in range(1, len(fp16.VOP_NAMES)):
        operand_sets = []

        # corner operands
        if vop in binary:
            operand_sets += [(a, b, rng.getrandbits(16)) for a in CORNERS for b in CORNERS]
        elif vop == fp16.VOP_MOV:
            operand_sets += [(a, rng.getrandbits(16), rng.getrandbits(16)) for a in CORNERS]
        else:
            operand_sets += [(a, b, c) for a in CORNERS for b in CORNERS for c in
                             rng.sample(CORNERS, 4)]

        # ties and boundaries of the rounded operations
        if vop in (fp16.VOP_MAD, fp16.VOP_MUL, fp16.VOP_ADD):
            operand_sets += tie_operands(rng, vop, max(64, count // 4))
            operand_sets += boundary_operands(rng, vop, max(32, count // 16))
        if vop == fp16.VOP_ADD:
            operand_sets += [(a, a ^ 0x8000, 0) for a in CORNERS]

        # random operands
        operand_sets += [(random_operand(rng), random_operand(rng), random_operand(rng))
                         for _ in range(count)]

        for a, b, c in operand_sets:
            cases.append((vop, a, b, c, fp16.vector_op(vop, a, b, c), int(fp16.vector_overflow(vop, a, b, c))))
    return cases


# scalar unit

def table_inputs(rng, sop):
    """Inputs that reach every segment of a table at several exponents."""
    inputs = []
    weights = (0, 1, 15, 16, 30, 31)
    if sop == fp16.SOP_EX2:
        # X = floor(a * 1024) sweeps segments through n and g
        for n in range(-15, 16):
            for segment in range(32):
                g = (segment << 5) | rng.choice(weights)
                x = n * 1024 + g
                inputs += neighbours(nearest(Fraction(x, 1024)), 1)
        inputs += [fp16.make(s, e, m) for s in (0, 1) for e in (1, 5, 10, 14, 15, 16, 17, 18)
                   for m in (0, 1, 0x3FF, rng.getrandbits(10))]
        # both sides of the overflow bound at 16 and of the flush bound at -15
        inputs += [0x4BFF, 0x4C00, 0x4C01, 0x4E00, 0xCB80, 0xCB81, 0xCBFF, 0xCC00]
        return inputs

    exponents = (1, 2, 3, 14, 15, 16, 17, 28, 29, 30)
    for exponent in exponents:
        for segment in range(32):
            for weight in weights:
                m = (segment << 5) | weight
                inputs.append(fp16.make(0, exponent, m))
                if sop == fp16.SOP_RCP:
                    inputs.append(fp16.make(1, exponent, m))
    return inputs


def f2i_inputs():
    inputs = []
    for whole in list(range(0, 9)) + [1023, 1024, 2047, 2048]:
        for fraction in (0, 1, 2, 3, 4, 5, 6, 7):
            value = Fraction(whole) + Fraction(fraction, 8)
            for sign_value in (value, -value):
                pattern = nearest(sign_value)
                inputs += neighbours(pattern, 1)
    # saturation edge: 32736, 32768 and beyond
    for exponent in (24, 25, 26, 29, 30):
        for m in (0, 1, 0x3FE, 0x3FF):
            inputs += [fp16.make(0, exponent, m), fp16.make(1, exponent, m)]
    # every exponent, so every guard/round/sticky position
    for exponent in range(0, 31):
        for m in (0x001, 0x200, 0x100, 0x180, 0x3FF, 0x155, 0x2AA):
            inputs += [fp16.make(0, exponent, m), fp16.make(1, exponent, m)]
    return inputs


def scalar_cases(rng, count, exhaustive):
    cases = []
    for sop in range(1, len(fp16.SOP_NAMES)):
        operand_sets = []

        if sop == fp16.SOP_MAD:
            operand_sets += [(a, b, c) for a in CORNERS for b in CORNERS for c in
                             rng.sample(CORNERS, 4)]
            operand_sets += tie_operands(rng, fp16.VOP_MAD, max(64, count // 4))
            operand_sets += boundary_operands(rng, fp16.VOP_MAD, max(32, count // 16))
        elif sop == fp16.SOP_I2F:
            operand_sets += [(a, rng.getrandbits(16), rng.getrandbits(16)) for a in INTEGER_CORNERS]
        else:
            inputs = list(CORNERS)
            if sop == fp16.SOP_F2I:
                inputs += f2i_inputs()
            elif sop in (fp16.SOP_RCP, fp16.SOP_RSQ, fp16.SOP_EX2, fp16.SOP_LG2):
                inputs += table_inputs(rng, sop)
            operand_sets += [(a, rng.getrandbits(16), rng.getrandbits(16)) for a in inputs]

        if exhaustive and sop != fp16.SOP_MAD:
            operand_sets += [(a, rng.getrandbits(16), rng.getrandbits(16)) for a in range(0x10000)]

        if sop == fp16.SOP_I2F:
            operand_sets += [(rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16))
                             for _ in range(count)]
        else:
            operand_sets += [(random_operand(rng), random_operand(rng), random_operand(rng))
                             for _ in range(count)]

        for a, b, c in operand_sets:
            rnd = rng.getrandbits(1)
            result = fp16.scalar_op(sop, a, b, c, rnd)
            guard = round_bit = sticky = 0
            if sop == fp16.SOP_F2I:
                _, guard, round_bit, sticky = fp16.f2i(a)
            overflow = int(fp16.scalar_overflow(sop, a, b, c))
            cases.append((sop, rnd, a, b, c, result, guard, round_bit, sticky, overflow))
    return cases


# output

def write_vector_file(path, cases):
    with open(path, "w") as handle:
        for vop, a, b, c, result, overflow in cases:
            handle.write(f"{vop:x} {a:04x} {b:04x} {c:04x} {result:04x} {overflow:x}\n")


def write_scalar_file(path, cases):
    with open(path, "w") as handle:
        for sop, rnd, a, b, c, result, guard, round_bit, sticky, overflow in cases:
            handle.write(f"{sop:x} {rnd:x} {a:04x} {b:04x} {c:04x} {result:04x} "
                         f"{guard:x} {round_bit:x} {sticky:x} {overflow:x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write FP16 unit test vectors.")
    parser.add_argument("outdir")
    parser.add_argument("--count", type=int, default=1000,
                        help="random operand sets per operation (default 1000)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", action="store_true",
                        help="add all 65536 inputs of each one-operand scalar operation")
    args = parser.parse_args(argv)
    if args.count < 0:
        parser.error("--count must not be negative")

    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(args.seed)
    vector = vector_cases(rng, args.count)
    scalar = scalar_cases(rng, args.count, args.exhaustive)
    write_vector_file(os.path.join(args.outdir, "vector_lane.txt"), vector)
    write_scalar_file(os.path.join(args.outdir, "scalar_unit.txt"), scalar)
    print(f"{len(vector)} vector lane and {len(scalar)} scalar unit vectors in {args.outdir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
