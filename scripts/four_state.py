"""Judge the four-state runs after reset: no control output may be unknown, nor a data output while its
valid is high.

    python3 scripts/four_state.py fsc_core:build/checks/four_state/core_rtl.log \
        fsc_core:build/checks/four_state/core_netlist.log fsc_top:build/checks/four_state/top_rtl.log

Each argument names the level whose bench wrote the log (tb/xcheck). Exit status: 0 when every output is
known in every run, 1 when one is not, 2 when a log is missing, unfinished or lacks an output.
"""

import argparse
import re
import sys


CONTROL = {
    "fsc_core": ["disp_ready", "texreq_valid", "texret_ready", "color_valid", "pload_ready", "sts_word", "sts_issue"],
    "fsc_top": ["texret_credit", "texreq_valid", "disp_ready", "pload_ready", "color_valid", "apb_pready", "apb_pslverr"],
}
DATA = {
    "fsc_core": ["texreq_data", "color_data"],
    "fsc_top": ["texreq_data", "color_data", "apb_prdata"],
}

LINE = re.compile(r"^x-check (\w+): sampled (\d+) active (\d+) unknown (\d+) first_unknown (-?\d+) bits ([0-9a-fA-FxXzZ]+)")
READS = re.compile(r"^x-check apb reads: (\d+) of (\d+) ended with pready")


class LogError(Exception):
    pass


def read_log(level, path):
    outputs = {}
    reads = None
    finished = False
    with open(path) as handle:
        for line in handle:
            found = LINE.match(line)
            if found:
                outputs[found.group(1)] = {
                    "sampled": int(found.group(2)), "active": int(found.group(3)), "unknown": int(found.group(4)),
                    "first_unknown": int(found.group(5)), "bits": found.group(6)}
            elif READS.match(line):
                reads = tuple(int(value) for value in READS.match(line).groups())
            elif line.startswith("x-check done"):
                finished = True
    if not finished:
        raise LogError(f"{path} has no end line; the run did not finish")
    missing = [name for name in CONTROL[level] + DATA[level] if name not in outputs]
    if missing:
        raise LogError(f"{path} lacks {', '.join(missing)}")
    unsampled = [name for name in CONTROL[level] if outputs[name]["sampled"] == 0]
    if unsampled:
        raise LogError(f"{path}: {', '.join(unsampled)} never sampled")
    if level == "fsc_top" and reads is None:
        raise LogError(f"{path} has no count of APB reads")
    return outputs, reads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="LEVEL:LOG")
    arguments = parser.parse_args()

    failed = 0
    unknown_total = 0
    for run in arguments.runs:
        level, _, path = run.partition(":")
        if level not in CONTROL or not path:
            print(f"FOUR-STATE ERROR: {run} is not LEVEL:LOG with LEVEL one of {', '.join(CONTROL)}")
            return 2
        try:
            outputs, reads = read_log(level, path)
        except (OSError, LogError) as error:
            print(f"FOUR-STATE ERROR: {error}")
            return 2

        print(f"{path} ({level})")
        print(f"  {'output':<14} {'kind':<7} {'sampled':>7} {'active':>6} {'unknown':>7} {'first':>6} unknown bits")
        for name in CONTROL[level] + DATA[level]:
            row = outputs[name]
            kind = "control" if name in CONTROL[level] else "data"
            bad = row["unknown"] > 0
            failed += bad
            unknown_total += row["unknown"]
            first = row["first_unknown"] if bad else "-"
            print(f"  {name:<14} {kind:<7} {row['sampled']:>7} {row['active']:>6} {row['unknown']:>7} {first:>6} "
                  f"{row['bits'] if bad else '-'}{'  FAIL' if bad else ''}")
        if reads is not None:
            done, started = reads
            print(f"  APB reads ended with pready: {done} of {started}")
            if done != started or started == 0:
                failed += 1

    status = "FAIL" if failed else "PASS"
    print(f"{status}  four_state: {len(arguments.runs)} runs, {unknown_total} samples with an unknown bit, "
          f"{failed} outputs or read counts failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
