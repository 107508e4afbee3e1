"""Hold a placed or routed fsc_core layout and its flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/check_floorplan.py --def build/fsc_core/3_place.def \
        --settings flow/common.tcl flow/fsc_core/*.tcl [--targets scripts/floorplan_targets.toml]

Exit status: 0 when every target is met, 1 when one is missed, 2 when the check cannot run.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
import traceback

import odb


PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]


class Results:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, text):
        self.rows.append((name, passed, text))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)

    @property
    def failed(self):
        return [name for name, passed, _ in self.rows if not passed]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_settings(paths):
    text = []
    for path in paths:
        with open(path) as handle:
            text.append(handle.read().replace("\\\n", " "))
    return "\n".join(text)


def load_layout(def_path, lef_paths):
    database = odb.dbDatabase.create()
    for path in lef_paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"LEF {path} does not exist")
        odb.read_lef(database, path)
    if not os.path.isfile(def_path):
        raise FileNotFoundError(f"DEF {def_path} does not exist")
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"DEF {def_path} could not be read")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def core_of(block):
    # the rows' extent, as placement and sign-off take it
    rows = [rect_of(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise RuntimeError("the DEF has no rows, so it has no core area")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def pin_centre(inst):
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        raise RuntimeError(f"macro {inst.getName()} has no signal pins")
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def pin_side(inst):
    # the side of the macro that its signal pins lie on
    x0, y0, x1, y1 = rect_of(inst.getBBox())
    px, py = pin_centre(inst)
    distances = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
    return min(distances, key=distances.get)


def check_core(block, targets, results):
    core = core_of(block)
    width = microns(block, core[2] - core[0])
    height = microns(block, core[3] - core[1])
    low, high = targets["core"]["aspect"]
    aspect = width / height
    results.add("core/aspect", low <= aspect <= high,
                f"core {width:.2f} x {height:.2f} um, width over height {aspect:.3f} (target {low} to {high})")

    fill = targets["cells"]["fill_masters"]
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or matches(master.getName(), fill):
            continue
        used += area_um2(block, master)
    utilisation = 100.0 * used / (width * height)
    target = targets["core"]["utilisation_pct"]
    tolerance = targets["core"]["utilisation_tolerance_pct"]
    results.add("core/utilisation", abs(utilisation - target) <= tolerance,
                f"{utilisation:.1f}% of {width * height:.0f} um2 (target {target} +/- {tolerance})")


def check_pins(block, targets, results):
    die = rect_of(block.getDieArea())
    edge = targets["pins"]["edge"]
    layer = targets["pins"]["layer"]
    tolerance = block.getDbUnitsPerMicron() // 100
    wrong_edge = []
    wrong_layer = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        for box in boxes:
            touches = {
                "west": box.xMin() <= die[0] + tolerance,
                "east": box.xMax() >= die[2] - tolerance,
                "south": box.yMin() <= die[1] + tolerance,
                "north": box.yMax() >= die[3] - tolerance,
            }
            if not touches[edge]:
                wrong_edge.append(bterm.getName())
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                wrong_layer.append(bterm.getName())
    if count == 0:
        raise RuntimeError("the DEF has no signal pins")
    results.add("pins/placed", not unplaced, f"{len(unplaced)} of {count} signal pins unplaced {unplaced[:5]}")
    results.add("pins/edge", not wrong_edge,
                f"{len(set(wrong_edge))} of {count} signal pins off the {edge} edge {sorted(set(wrong_edge))[:5]}")
    results.add("pins/layer", not wrong_layer,
                f"{len(set(wrong_layer))} of {count} signal pins not on {layer} {sorted(set(wrong_layer))[:5]}")


def check_macros(block, targets, results):
    spec = targets["macros"]
    units = block.getDbUnitsPerMicron()
    core = core_of(block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    unplaced = [inst.getName() for inst in macros if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
    results.add("macros/placed", not unplaced, f"{len(unplaced)} of {len(macros)} macros unplaced {unplaced[:5]}")

    # banks: two by two in the middle, pin edges toward the collector between the columns
    banks = by_master.get(spec["bank"], [])
    if len(banks) != spec["bank_count"]:
        results.add("macros/banks", False, f"{len(banks)} instances of {spec['bank']}, {spec['bank_count']} expected")
    else:
        rects = [rect_of(inst.getBBox()) for inst in banks]
        ordered = sorted(range(len(banks)), key=lambda index: centre(rects[index])[0])
        west = ordered[:2]
        east = ordered[2:]
        problems = []
        if max(rects[index][2] for index in west) > min(rects[index][0] for index in east):
            problems.append("the two columns overlap in x")
        for column in (west, east):
            lower, upper = sorted(column, key=lambda index: centre(rects[index])[1])
            if rects[lower][3] > rects[upper][1]:
                problems.append("a column's banks overlap in y")
            if abs(centre(rects[lower])[0] - centre(rects[upper])[0]) > (rects[lower][2] - rects[lower][0]):
                problems.append("a column's banks are not above one another")
        group = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        group_x, group_y = centre(group)
        core_x, core_y = centre(core)
        share = spec["middle_tolerance_pct"] / 100.0
        off_x = abs(group_x - core_x) / (core[2] - core[0])
        off_y = abs(group_y - core_y) / (core[3] - core[1])
        if off_x > share or off_y > share:
            problems.append(f"group centre {100 * off_x:.0f}% and {100 * off_y:.0f}% of the core from its centre")
        for column, facing, orient in ((west, "east", spec["bank_orient"][0]), (east, "west", spec["bank_orient"][1])):
            for index in column:
                bank = banks[index]
                if pin_side(bank) != facing:
                    problems.append(f"{bank.getName()} pins face {pin_side(bank)}, not the collector")
                if bank.getOrient() != orient:
                    problems.append(f"{bank.getName()} is {bank.getOrient()}, not {orient}")
        results.add("macros/banks", not problems,
                    "two by two in the middle, pins toward the collector" if not problems else "; ".join(problems))

    # program RAM: upright on the east edge, pins west; uniform RAM beside it
    programs = by_master.get(spec["program"], [])
    if len(programs) != 1:
        results.add("macros/program", False, f"{len(programs)} instances of {spec['program']}, 1 expected")
    else:
        program = programs[0]
        rect = rect_of(program.getBBox())
        problems = []
        east_gap = microns(block, core[2] - rect[2])
        if east_gap > spec["east_edge_um"]:
            problems.append(f"{east_gap:.1f} um from the core's east edge (at most {spec['east_edge_um']})")
        if rect[3] - rect[1] < rect[2] - rect[0]:
            problems.append(f"lies on its side ({program.getOrient()})")
        if pin_side(program) != "west":
            problems.append(f"pins face {pin_side(program)}")
        if program.getOrient() != spec["program_orient"]:
            problems.append(f"is {program.getOrient()}, not {spec['program_orient']}")
        results.add("macros/program", not problems,
                    f"upright, {east_gap:.1f} um from the east edge, pins west" if not problems else "; ".join(problems))
        uniforms = by_master.get(spec["uniform"], [])
        if len(uniforms) != 1:
            results.add("macros/uniform", False, f"{len(uniforms)} instances of {spec['uniform']}, 1 expected")
        else:
            uniform = uniforms[0]
            problems = []
            box = rect_of(uniform.getBBox())
            if box[0] >= rect[2] or rect[0] >= box[2]:
                problems.append("does not share the program RAM's column")
            east_gap = microns(block, core[2] - box[2])
            if east_gap > spec["east_edge_um"]:
                problems.append(f"{east_gap:.1f} um from the core's east edge (at most {spec['east_edge_um']})")
            if uniform.getOrient() != spec["uniform_orient"]:
                problems.append(f"is {uniform.getOrient()}, not {spec['uniform_orient']}")
            results.add("macros/uniform", not problems,
                        f"in the program RAM's column, {east_gap:.1f} um from the east edge"
                        if not problems else "; ".join(problems))

    # keep-outs
    keepout_x = int(round(spec["keepout_um"][0] * units))
    keepout_y = int(round(spec["keepout_um"][1] * units))
    zones = [(inst.getName(), (r[0] - keepout_x, r[1] - keepout_y, r[2] + keepout_x, r[3] + keepout_y))
             for inst in macros for r in [rect_of(inst.getBBox())]]
    taps = targets["cells"]["tap_masters"]
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or matches(master.getName(), taps):
            continue
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        rect = rect_of(inst.getBBox())
        for name, zone in zones:
            if overlaps(rect, zone):
                intruders.append(f"{inst.getName()} at {name}")
                break
    results.add("macros/keepout", not intruders,
                f"{len(intruders)} cells in a macro's keep-out of {spec['keepout_um'][0]} by {spec['keepout_um'][1]} um {intruders[:5]}")


def check_routing(block, targets, results):
    order = targets["routing"]["layer_order"]
    highest = order.index(targets["routing"]["max_layer"])
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in order and order.index(layer.getName()) > highest:
                    above.add(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer() if via is not None else None
                else:
                    layer = box.getTechLayer()
                if layer is not None and layer.getName() in order and order.index(layer.getName()) > highest:
                    above.add(f"{net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                               odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            else:
                continue
            if layer is not None and layer.getName() in order and order.index(layer.getName()) > highest:
                above.add(f"{net.getName()} on {layer.getName()}")
                break
    results.add("routing/layers", not above,
                f"{len(above)} pins or wires above {targets['routing']['max_layer']} {sorted(above)[:5]}")


def check_settings(settings, targets, results):
    # each setting must appear, and every place that sets it must meet its target
    for setting in targets["setting"]:
        values = re.findall(setting["pattern"], settings, flags=re.MULTILINE)
        name = f"settings/{setting['name']}"
        if not values:
            results.add(name, False, f"not found in the flow's settings ({setting['pattern']})")
            continue
        wrong = []
        for value in values:
            if "equals" in setting and value != str(setting["equals"]):
                wrong.append(value)
            elif "min" in setting and float(value) < setting["min"]:
                wrong.append(value)
        wanted = setting.get("equals", f"at least {setting.get('min')}")
        results.add(name, not wrong, f"{sorted(set(values))} (target {wanted})")


def trace_chain(block, start_net, scan, flops):
    # follow scan-in pins through buffers and inverters; returns the chain's flops and where it ended
    chain = []
    net = start_net
    seen = set()
    while True:
        frontier = [net]
        found = []
        ends = []
        for _ in range(8):
            following = []
            for current in frontier:
                if current.getId() in seen:
                    continue
                seen.add(current.getId())
                ends.extend(bterm.getName() for bterm in current.getBTerms()
                            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(scan["out_port"]))
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    if iterm.getMTerm().getName() == scan["scan_in_pin"] and inst.getId() in flops:
                        found.append(inst)
                    elif matches(master, scan["pass_masters"]):
                        following.extend(out.getNet() for out in inst.getITerms()
                                         if out.isOutputSignal() and out.getNet() is not None)
            if found or ends:
                break
            frontier = following
            if not frontier:
                break
        if len(found) > 1:
            raise RuntimeError(f"scan path forks after {chain[-1].getName() if chain else start_net.getName()}")
        if not found:
            return chain, ends
        flop = found[0]
        if any(flop.getId() == other.getId() for other in chain):
            raise RuntimeError(f"scan chain loops at {flop.getName()}")
        chain.append(flop)
        outputs = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if not outputs:
            return chain, ends
        net = outputs[0]


def check_scan(block, targets, results):
    scan = targets["scan"]
    flops = {inst.getId(): inst for inst in block.getInsts() if matches(inst.getMaster().getName(), scan["flop_masters"])}
    inputs = sorted((bterm for bterm in block.getBTerms()
                     if bterm.getIoType() == "INPUT" and bterm.getName().startswith(scan["in_port"] + "[")),
                    key=lambda bterm: bterm.getName())
    lengths = {}
    on_chain = set()
    problems = []
    for bterm in inputs:
        net = bterm.getNet()
        if net is None:
            problems.append(f"{bterm.getName()} is unconnected")
            lengths[bterm.getName()] = 0
            continue
        chain, ends = trace_chain(block, net, scan, flops)
        lengths[bterm.getName()] = len(chain)
        on_chain.update(flop.getId() for flop in chain)
        if not ends:
            problems.append(f"{bterm.getName()} reaches no {scan['out_port']} port")
    results.add("scan/chains", len(inputs) == scan["chains"] and not problems,
                f"{len(inputs)} chains ({scan['chains']} expected) {'; '.join(problems)}".rstrip())
    spread = (max(lengths.values()) - min(lengths.values())) if lengths else 0
    results.add("scan/balance", bool(lengths) and spread <= scan["length_spread"],
                f"lengths {sorted(lengths.values())}, spread {spread} (at most {scan['length_spread']})")
    missing = [flops[key].getName() for key in flops if key not in on_chain]
    results.add("scan/coverage", bool(flops) and not missing,
                f"{len(flops) - len(missing)} of {len(flops)} flops on a chain {missing[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's scripts and settings for the core")
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_targets.toml"))
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, after the kit's")
    arguments = parser.parse_args(sys.argv[1:])

    results = Results()
    try:
        with open(arguments.targets, "rb") as handle:
            targets = tomllib.load(handle)
        settings = read_settings(arguments.settings)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        macros = [targets["macros"][key] for key in ("bank", "program", "uniform")]
        lefs = [os.path.join(platform, name) for name in PLATFORM_LEFS]
        lefs += [os.path.join(platform, f"{name}.lef") for name in macros] + arguments.lef
        _, block = load_layout(arguments.def_path, lefs)

        check_settings(settings, targets, results)
        check_core(block, targets, results)
        check_pins(block, targets, results)
        check_macros(block, targets, results)
        check_routing(block, targets, results)
        check_scan(block, targets, results)
    except Exception as error:
        traceback.print_exc()
        print(f"FLOORPLAN ERROR: {error}", flush=True)
        return 2

    failed = results.failed
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'}: {len(results.rows) - len(failed)} of {len(results.rows)} targets met"
          + (f", missed: {' '.join(failed)}" if failed else ""), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
