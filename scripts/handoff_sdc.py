"""Worst setup and hold slack of the stand-alone constraints against the sign-off run's.

Exit status: 0 when every figure agrees within the tolerance, 1 when one differs or is missing, 2 when
the check cannot run.
"""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys


KINDS = ("setup", "hold")
SESSION_SECONDS = 1800

SESSION = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {level}
read_sdc {sdc}
read_spef {spef}

# every driver with a load must be annotated, or the parasitics belong to another layout
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
if {{![regexp {{Found (\\d+) unannotated drivers}} $annotation]}} {{
  error "no count of unannotated drivers"
}}
set loaded 0
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^\\s+(\\S+)$}} $line -> name]}} {{
    set pin [get_pins -quiet $name]
    set net [expr {{$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}}]
    if {{$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1}} {{
      incr loaded
    }}
  }}
}}
puts "handoff_sdc: unannotated $loaded"

foreach {{kind delay}} {{setup max hold min}} {{
  set slacks [lmap path [find_timing_paths -path_delay $delay -sort_by_slack] {{ get_property $path slack }}]
  if {{![llength $slacks]}} {{
    puts "handoff_sdc: $kind none"
    continue
  }}
  set worst [sta::time_ui_sta [tcl::mathfunc::min {{*}}$slacks]]
  puts "handoff_sdc: $kind [format %.4f [expr {{$worst * 1e12}}]]"
  report_checks -path_delay $delay -format full_clock_expanded >> {paths}
}}
"""


def tcl_word(text):
    if re.search(r"[\s{}\\\[\]$\"]", text):
        return "{" + text + "}"
    return text


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--libs", action="append", nargs="+", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--signoff-liberty", metavar="DIR")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def give_up(message):
    print(f"HANDOFF SDC ERROR: {message}")
    sys.exit(2)


def signed_off(report, kind, mode, corner):
    """The sign-off's worst slack in ps, or None where the report holds no such figure."""
    value = report.get("figures", {}).get(f"{kind}_slack_{mode}_{corner}_ns")
    if isinstance(value, (int, float)) and math.isfinite(value):
        return 1000.0 * value
    return None


def take_signoff_copies(folder, corners):
    """Read the sign-off run's own copy of a library in place of the file of the same name."""
    if not os.path.isdir(folder):
        give_up(f"cannot read the sign-off run's Liberty folder {folder}")
    copies = {}
    for root, _, names in os.walk(folder):
        for name in names:
            if re.search(r"\.lib(\.gz)?$", name):
                key = name.removesuffix(".gz")
                if key in copies:
                    give_up(f"{folder} holds two copies of {key}")
                copies[key] = os.path.join(root, name)
    if not copies:
        give_up(f"{folder} holds no Liberty file")
    taken = set()
    for libs in corners.values():
        for index, lib in enumerate(libs):
            key = os.path.basename(lib).removesuffix(".gz")
            if key in copies:
                libs[index] = copies[key]
                taken.add(key)
    unread = sorted(set(copies) - taken)
    if unread:
        give_up(f"the sign-off timed with its copies of {', '.join(unread)}, which this check does not read")
    print(f"Liberty: {len(taken)} files from the sign-off run's copies in {folder}")


def run_session(args, mode, sdc, corner, libs):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    paths = os.path.join(folder, "paths.rpt")
    if os.path.exists(paths):
        os.remove(paths)
    script = os.path.join(folder, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(libs=" ".join(tcl_word(lib) for lib in libs), netlist=tcl_word(args.netlist),
                                    level=args.level, sdc=tcl_word(sdc), spef=tcl_word(args.spef),
                                    paths=tcl_word(paths)))
    log = os.path.join(folder, "session.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([args.sta, "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, [f"the session timed out after {SESSION_SECONDS} s, see {log}"]
    except OSError as error:
        return mode, corner, None, [f"the session did not start: {error}"]
    with open(log) as handle:
        text = handle.read()
    return mode, corner, text, parse_session(text, status, sdc, log)


def parse_session(text, status, sdc, log):
    problems = []
    if status != 0:
        problems.append(f"the session ended with status {status}, see {log}")
    name = os.path.basename(sdc)
    for line in text.splitlines():
        if re.match(r"\s*(Error|\[ERROR)", line):
            problems.append(f"{line.strip()} (see {log})")
        elif re.match(r"\s*(Warning|\[WARNING)", line) and name in line:
            problems.append(f"the constraints did not read cleanly: {line.strip()}")
    unannotated = re.findall(r"^handoff_sdc: unannotated (\d+)$", text, flags=re.M)
    if len(unannotated) != 1:
        problems.append(f"no count of unannotated drivers in {log}")
    elif int(unannotated[0]):
        problems.append(f"{unannotated[0]} loaded drivers have no parasitics")
    return problems


def main():
    args = parse_args()
    modes = {}
    for item in args.sdc:
        mode, separator, path = item.partition("=")
        if not separator or not mode or mode in modes:
            give_up(f"--sdc {item} is not MODE=FILE, or names its mode twice")
        modes[mode] = path
    corners = {}
    for item in args.libs:
        if len(item) < 2 or item[0] in corners:
            give_up(f"--libs {' '.join(item)} names no library, or its corner twice")
        corners[item[0]] = item[1:]
    if args.signoff_liberty is not None:
        take_signoff_copies(args.signoff_liberty, corners)
    inputs = [args.netlist, args.spef, args.report, *modes.values()] + [lib for libs in corners.values() for lib in libs]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            give_up(f"cannot read {path}")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        give_up(f"{args.report} is not a sign-off report: {error}")
    os.makedirs(args.out, exist_ok=True)

    sessions = [(mode, sdc, corner, libs) for mode, sdc in modes.items() for corner, libs in corners.items()]
    results = {}
    broken = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for mode, corner, text, problems in pool.map(lambda session: run_session(args, *session), sessions):
            results[mode, corner] = text or ""
            broken += [f"{args.level}/{mode}/{corner}: {problem}" for problem in problems]

    rows = []
    failed = 0
    for key in sorted(report.get("figures", {})):
        timed = re.fullmatch(r"(setup|hold)_slack_([^_]+)_([^_]+)_ns", key)
        if timed and (timed[2] not in modes or timed[3] not in corners):
            print(f"FAIL  {args.level}/{timed[1]}/{timed[2]}/{timed[3]}: the sign-off timed it, this check did not")
            failed += 1
    for mode in modes:
        for corner in corners:
            text = results[mode, corner]
            for kind in KINDS:
                item = f"{args.level}/{kind}/{mode}/{corner}"
                reference = signed_off(report, kind, mode, corner)
                found = re.findall(rf"^handoff_sdc: {kind} (\S+)$", text, flags=re.M)
                if reference is None:
                    print(f"FAIL  {item}: the sign-off report holds no {kind}_slack_{mode}_{corner}_ns")
                    failed += 1
                    continue
                if len(found) != 1 or not re.fullmatch(r"-?\d+\.\d+", found[0]):
                    print(f"FAIL  {item}: no {kind} slack in the stand-alone session's output")
                    failed += 1
                    continue
                slack = float(found[0])
                difference = slack - reference
                verdict = "PASS" if abs(difference) <= args.tolerance_ps else "FAIL"
                failed += verdict == "FAIL"
                rows.append((item, reference, slack, difference))
                print(f"{verdict}  {item}: signed off {reference:.2f} ps, stand-alone {slack:.2f} ps, "
                      f"difference {difference:+.2f} ps (tolerance {args.tolerance_ps:g} ps)")

    with open(os.path.join(args.out, "slacks.tsv"), "w") as handle:
        handle.write("item\tsigned_off_ps\tstand_alone_ps\tdifference_ps\n")
        for item, reference, slack, difference in rows:
            handle.write(f"{item}\t{reference:.4f}\t{slack:.4f}\t{difference:.4f}\n")

    for problem in broken:
        print(f"HANDOFF SDC ERROR: {problem}")
    if broken:
        sys.exit(2)
    passed = sum(abs(row[3]) <= args.tolerance_ps for row in rows)
    print(f"{passed} of {passed + failed} figures within {args.tolerance_ps:g} ps of the sign-off")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
