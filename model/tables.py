"""Interpolation tables of the scalar unit's RCP, RSQ, EX2 and LG2.

Every entry is round(x), nearest with halves away from zero, of its defining
formula for k = 0 to 32.  The entries are found with integer arithmetic, so
no floating-point error can move an entry across a rounding boundary.

Run ``python3 -m model.tables`` to print them as SystemVerilog case items, or
with ``--format hex`` as one ``index value`` pair per line.
"""

import argparse
import math
import sys

ENTRIES = 33


def _iroot(value, degree):
    """Largest integer r with r ** degree <= value."""
    if value < 0:
        raise ValueError("negative radicand")
    if value == 0:
        return 0
    root = int(math.exp(math.log(value) / degree)) if value.bit_length() < 1000 else \
        1 << (value.bit_length() // degree)
    while root ** degree > value:
        root -= 1
    while (root + 1) ** degree <= value:
        root += 1
    return root


def _round_from_floor2x(floor_2x):
    # round(x) = floor(x + 1/2) = floor((floor(2x) + 1) / 2) for x >= 0
    return (floor_2x + 1) // 2


def rcp_entry(k):
    # x = 8192 / (1 + k/32), 2x = 16384 * 32 / (32 + k)
    return _round_from_floor2x((16384 * 32) // (32 + k))


def rsq_even_entry(k):
    # x = 8192 / sqrt(1 + k/32), (2x)^2 = 16384^2 * 32 / (32 + k)
    return _round_from_floor2x(math.isqrt((16384 * 16384 * 32) // (32 + k)))


def rsq_odd_entry(k):
    # x = 8192 / sqrt(2 + k/16), (2x)^2 = 16384^2 * 16 / (32 + k)
    return _round_from_floor2x(math.isqrt((16384 * 16384 * 16) // (32 + k)))


def ex2_entry(k):
    # x = 4096 * 2^(k/32), (2x)^32 = 8192^32 * 2^k
    return _round_from_floor2x(_iroot(8192 ** 32 << k, 32))


def lg2_entry(k):
    # x = 4096 * log2(1 + k/32), 2x = log2((32 + k)^8192) - 8192 * 5
    return _round_from_floor2x(((32 + k) ** 8192).bit_length() - 1 - 8192 * 5)


RCP = tuple(rcp_entry(k) for k in range(ENTRIES))
RSQ_EVEN = tuple(rsq_even_entry(k) for k in range(ENTRIES))
RSQ_ODD = tuple(rsq_odd_entry(k) for k in range(ENTRIES))
EX2 = tuple(ex2_entry(k) for k in range(ENTRIES))
LG2 = tuple(lg2_entry(k) for k in range(ENTRIES))

TABLES = {
    "rcp": RCP,
    "rsq_even": RSQ_EVEN,
    "rsq_odd": RSQ_ODD,
    "ex2": EX2,
    "lg2": LG2,
}

# width of every entry in the hardware tables
ENTRY_BITS = 14


def interpolate(table, fraction):
    """y = T[i] + (((T[i+1] - T[i]) * f) >> 5) for a 10-bit fraction."""
    index = fraction >> 5
    weight = fraction & 31
    return table[index] + (((table[index + 1] - table[index]) * weight) >> 5)


def format_table(name, table, style="sv"):
    lines = []
    for k, value in enumerate(table):
        if style == "sv":
            lines.append(f"6'd{k}: {name}_entry = {ENTRY_BITS}'d{value};")
        else:
            lines.append(f"{k:02x} {value:04x}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the scalar unit's interpolation tables.")
    parser.add_argument("--format", choices=("sv", "hex"), default="sv")
    parser.add_argument("names", nargs="*", metavar="NAME", help=", ".join(TABLES))
    args = parser.parse_args(argv)

    names = args.names or list(TABLES)
    unknown = [name for name in names if name not in TABLES]
    if unknown:
        parser.error("unknown table " + ", ".join(unknown))
    for position, name in enumerate(names):
        if position:
            print()
        prefix = "//" if args.format == "sv" else "#"
        print(f"{prefix} {name}")
        print(format_table(name, TABLES[name], args.format))
    return 0


if __name__ == "__main__":
    sys.exit(main())
