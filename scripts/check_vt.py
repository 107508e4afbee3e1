"""Count the standard cells of a netlist by threshold voltage and hold the SLVT share to its limit.

    python3 scripts/check_vt.py build/fsc_core/6_final.v [--targets scripts/floorplan_targets.toml]

Exit status: 0 within the limit, 1 over it, 2 when the netlist cannot be read.
"""

import argparse
import collections
import os
import re
import sys
import tomllib


CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_targets.toml"))
    arguments = parser.parse_args()

    try:
        with open(arguments.targets, "rb") as handle:
            limits = tomllib.load(handle)["vt"]
        counts = collections.Counter()
        with open(arguments.netlist) as handle:
            for line in handle:
                found = CELL.match(line)
                if found and not any(found.group(1).startswith(prefix) for prefix in limits["physical_cells"]):
                    counts[found.group(2)] += 1
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"VT ERROR: {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"VT ERROR: no standard cells found in {arguments.netlist}")
        return 2

    share = 100.0 * counts["SL"] / total
    passed = share <= limits["slvt_max_pct"]
    print(f"{'PASS' if passed else 'FAIL'}  vt/slvt: {counts['SL']} of {total} cells SLVT, {share:.1f}% "
          f"(at most {limits['slvt_max_pct']}); LVT {counts['L']}, RVT {counts['R']}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
