"""Count the spare-cell islands and read the revision bits of routed layouts.

    python3 scripts/spare_inventory.py build/fsc_core_d0/6_final.def build/fsc_top_d0/6_final.def \
        [--csv build/d0/figures/spares.csv]

Exit status: 0 when every level has complete islands and a readable revision field, 1 when one does
not, 2 when a DEF cannot be read.
"""

import argparse
import csv
import math
import os
import re
import shlex
import sys

from scan_shift import BUFFER, INVERTER, OUTPUT_PINS, SCAN_FLOP


class DefError(Exception):
    pass


# kind: master, data inputs, output, cells per island
KINDS = {
    "nand2": ("NAND2x1", ("A", "B"), "Y", 2),
    "nor2": ("NOR2x1", ("A", "B"), "Y", 2),
    "inv": ("INVx1", ("A",), "Y", 2),
    "aoi22": ("AOI22x1", ("A1", "A2", "B1", "B2"), "Y", 1),
    "oai22": ("OAI22x1", ("A1", "A2", "B1", "B2"), "Y", 1),
    "xor2": ("XOR2x1", ("A", "B"), "Y", 1),
    "buf": ("BUFx2", ("A",), "Y", 1),
    "dff": ("SDFHx1", ("D",), "QN", 1),
    "tiehi": ("TIEHIx1", (), "H", 1),
    "tielo": ("TIELOx1", (), "L", 1),
}
LIBRARY = "_ASAP7_75t_L"
FLOP_CONTROL_PINS = ("SI", "SE", "CLK")

SPARE = re.compile(r"(?:^|[./])spare_(\d{2,})_([A-Za-z0-9]+)_(\d+)$")
REVISION = re.compile(r"^u_revision[./]u_(high|low)_?\[?(\d+)\]?$")
REGISTER = re.compile(r"^(DFF|SDFH)")
REVISION_BITS = 8
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF reader

class Net:
    __slots__ = ("name", "pins", "routed", "length", "layers", "shape")

    def __init__(self, name, pins):
        self.name = name
        self.pins = pins
        self.routed = False
        self.length = 0
        self.layers = set()
        self.shape = None


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self._connections = None

    def um(self, value):
        return value / self.units

    @property
    def connections(self):
        """{instance: {pin: net}} over the signal nets."""
        if self._connections is None:
            self._connections = {}
            for net in self.nets.values():
                for instance, pin in net.pins:
                    if instance != "PIN":
                        self._connections.setdefault(instance, {})[pin] = net.name
        return self._connections


def statements(path):
    """(line number, words) of each statement; a statement ends at ';', and END lines stand alone."""
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
            if not parts or parts[0].startswith("#"):
                continue
            if not words:
                start = number
                if parts[0] == "END" or parts == ["PROPERTYDEFINITIONS"]:
                    yield number, parts
                    continue
            if parts[-1] == ";" and ";" not in parts[:-1]:
                words.extend(parts[:-1])
                yield start, words
                words = []
                continue
            for part in parts:
                if part == ";":
                    yield start, words
                    words = []
                    start = number
                else:
                    words.append(part)
    if words:
        raise DefError(f"{path} ends inside a statement that starts at line {start}")


def point(words, index, last, where):
    """A routing point ( x y [extension] ) from words[index]; returns it and the index after it."""
    try:
        close = words.index(")", index)
        x, y = words[index + 1], words[index + 2]
        if (x == "*" or y == "*") and last is None:
            raise DefError(f"{where}: '*' in the first point of a wire")
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
    except (ValueError, IndexError):
        raise DefError(f"{where}: unreadable routing point {' '.join(words[index:index + 5])}")
    if close - index not in (3, 4):
        raise DefError(f"{where}: unreadable routing point {' '.join(words[index:close + 1])}")
    return (x, y), close + 1


def read_routing(net, words, where):
    shapes = []
    layer = None
    last = None
    index = 0
    new_layer = True
    while index < len(words):
        word = words[index]
        if word == "NEW":
            new_layer = True
            index += 1
        elif new_layer:
            layer = word
            net.layers.add(layer)
            last = None
            new_layer = False
            index += 1
        elif word == "(":
            position, index = point(words, index, last, where)
            if last is not None:
                net.length += abs(position[0] - last[0]) + abs(position[1] - last[1])
                shapes.append(("wire", layer) + tuple(sorted((last, position))))
            last = position
        elif word == "VIRTUAL":
            last, index = point(words, index + 1, last, where)
        elif word == "RECT":
            if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                raise DefError(f"{where}: unreadable patch {' '.join(words[index:index + 7])}")
            shapes.append(("patch", layer, last, tuple(words[index + 2:index + 6])))
            index += 7
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            if last is None:
                raise DefError(f"{where}: via {word} without a point")
            shapes.append(("via", layer, last, word))
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
    if new_layer and words:
        raise DefError(f"{where}: routing ends after NEW")
    net.routed = net.routed or bool(shapes)
    net.shape = hash((net.shape, frozenset(shapes)))


NET_OPTIONS = {"SHIELD", "USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "SHIELDNET", "XTALK",
               "ORIGINAL", "FREQUENCY", "FIXEDBUMP", "PROPERTY"}


def read_net(words, where):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: unreadable net statement {' '.join(words[:6])}")
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise DefError(f"{where}: unclosed connection in net {words[1]}")
        if close - index < 3 or (close - index != 3 and words[index + 3:close] != ["+", "SYNTHESIZED"]):
            raise DefError(f"{where}: unreadable connection {' '.join(words[index:close + 1])}")
        if words[index + 1] == "*":
            raise DefError(f"{where}: net {words[1]} has a wildcard connection, which is not supported")
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    net = Net(words[1], frozenset(pins))
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise DefError(f"{where}: unreadable net option {' '.join(words[index:index + 4])}")
        keyword = words[index + 1]
        following = index + 2
        while following < len(words) and words[following] != "+":
            following += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            read_routing(net, words[index + 2:following], where)
        elif keyword not in NET_OPTIONS:
            raise DefError(f"{where}: net {net.name} has + {keyword}, which this reader does not take")
        index = following
    return net


def read_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{where}: unreadable component {' '.join(words[:6])}")
    location = None
    orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            except (ValueError, IndexError):
                raise DefError(f"{where}: unreadable placement of {words[1]}")
    return words[1], (words[2], location, orient)


def read_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: unreadable pin {' '.join(words[:6])}")
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION" and words[index - 1] == "+":
            direction = words[index + 1]
    return words[1], direction


def read_statement(design, words, where, section, ended, declared, found):
    head = words[0]
    if ended:
        raise DefError(f"{where}: text after END DESIGN")
    if section:
        if head == "END":
            if words[1:] != [section]:
                raise DefError(f"{where}: {' '.join(words)} inside {section}")
            return None, ended
        if section == "COMPONENTS":
            name, value = read_component(words, where)
            design.components[name] = value
        elif section == "PINS":
            name, direction = read_pin(words, where)
            design.pins[name] = direction
        elif section == "NETS":
            net = read_net(words, where)
            design.nets[net.name] = net
        if section in found:
            found[section] += 1
        return section, ended
    if head == "DESIGN":
        design.name = words[1]
    elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
        design.units = int(words[3])
    elif head == "END" and words[1:] == ["DESIGN"]:
        ended = True
    elif words == ["PROPERTYDEFINITIONS"]:
        section = head
    elif len(words) == 2 and words[1].isdigit() and head.isupper():
        section = head
        declared[head] = int(words[1])
    elif head == "END":
        raise DefError(f"{where}: {' '.join(words)} outside its section")
    return section, ended


def read_def(path):
    """Header, components, pins and nets of a DEF, with each net's routed length, layers and shape."""
    design = Design(path)
    section = None
    declared = {}
    found = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    ended = False
    for number, words in statements(path):
        where = f"{path}:{number}"
        try:
            section, ended = read_statement(design, words, where, section, ended, declared, found)
        except (IndexError, ValueError):
            raise DefError(f"{where}: unreadable statement {' '.join(words[:8])}")
    if section:
        raise DefError(f"{path} ends inside {section}")
    if not ended:
        raise DefError(f"{path} has no END DESIGN; the file is cut short")
    if design.name is None or design.units is None:
        raise DefError(f"{path} has no DESIGN or UNITS line")
    for name in found:
        if name not in declared:
            raise DefError(f"{path} has no {name} section")
        if declared[name] != found[name]:
            raise DefError(f"{path} declares {declared[name]} {name.lower()} and holds {found[name]}")
    for net in design.nets.values():
        for instance, pin in net.pins:
            if instance == "PIN" and pin not in design.pins or instance != "PIN" and instance not in design.components:
                raise DefError(f"{path}: net {net.name} connects {instance} {pin}, which the DEF does not hold")
    return design


# islands

class Spare:
    def __init__(self, name, island, kind, index, master, location):
        self.name = name
        self.island = island
        self.kind = kind
        self.index = index
        self.master = master
        self.location = location
        self.used = False


def scan_path_only(design, net, seen):
    """True when a net feeds scan inputs alone, through buffers and inverters if need be."""
    if net in seen:
        return True
    seen.add(net)
    for instance, pin in design.nets[net].pins:
        if instance == "PIN":
            if not plain(pin).startswith("scan_out"):
                return False
            continue
        master = design.components[instance][0]
        if pin == "SI" and SCAN_FLOP.match(master):
            continue
        if plain(pin).startswith("scan_in[") and not master.endswith(("_L", "_R", "_SL")):
            continue
        if pin in OUTPUT_PINS:
            continue
        if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = design.connections.get(instance, {}).get("Y")
            if output is None or not scan_path_only(design, output, seen):
                return False
            continue
        return False
    return True


def find_islands(design):
    islands = {}
    for name, (master, location, _) in design.components.items():
        found = SPARE.search(plain(name))
        if not found:
            continue
        island, kind, index = found.group(1), found.group(2), int(found.group(3))
        spare = Spare(name, island, kind, index, master, location)
        islands.setdefault(island, []).append(spare)
    return islands


def check_island(design, island, spares, box_um):
    problems = []
    expected = {(kind, index): master + LIBRARY for kind, (master, _, _, count) in KINDS.items()
                for index in range(count)}
    present = {}
    for spare in spares:
        key = (spare.kind, spare.index)
        if key not in expected:
            problems.append(f"{plain(spare.name)} is not a spare of the island's set")
            continue
        present[key] = spare
        if spare.master != expected[key]:
            problems.append(f"{plain(spare.name)} is {spare.master}, not {expected[key]}")
        if spare.location is None:
            problems.append(f"{plain(spare.name)} is not placed")
    missing = [f"{kind}_{index}" for kind, index in expected if (kind, index) not in present]
    if missing:
        problems.append(f"no {' '.join(missing)}")
    placed = [spare.location for spare in spares if spare.location is not None]
    if placed:
        width = design.um(max(x for x, _ in placed) - min(x for x, _ in placed))
        height = design.um(max(y for _, y in placed) - min(y for _, y in placed))
        if width > box_um or height > box_um:
            problems.append(f"spread over {width:.1f} x {height:.1f} um, more than {box_um:g} um")

    # tie nets of the island
    ties = set()
    members = {spare.name for spare in spares}
    for kind in ("tielo", "tiehi"):
        if (kind, 0) in present:
            net = design.connections.get(present[(kind, 0)].name, {}).get(KINDS[kind][2])
            if net is not None:
                ties.add(net)

    # used or free
    for spare in present.values():
        _, inputs, output, _ = KINDS[spare.kind]
        pins = design.connections.get(spare.name, {})
        for pin in inputs + (FLOP_CONTROL_PINS if spare.kind == "dff" else ()):
            if pin not in pins:
                problems.append(f"{plain(spare.name)} has its input {pin} open")
        if any(pins[pin] not in ties for pin in inputs if pin in pins):
            spare.used = True
        net = pins.get(output)
        if net is None:
            continue
        loads = [(instance, pin) for instance, pin in design.nets[net].pins if instance != spare.name]
        if spare.kind in ("tielo", "tiehi"):
            spare.used = spare.used or any(instance not in members for instance, _ in loads)
        elif loads:
            spare.used = spare.used or not scan_path_only(design, net, set())
    return problems


def farthest_registers(design, registers, spares):
    """For each kind, the register farthest from its nearest free spare of that kind (Manhattan, um)."""
    result = {}
    for kind in KINDS:
        free = [spare.location for spare in spares if spare.kind == kind and not spare.used and spare.location]
        if not free or not registers:
            result[kind] = None
            continue
        worst = (-1, None)
        for name, (x, y) in registers:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in free)
            if nearest > worst[0]:
                worst = (nearest, name)
        result[kind] = (design.um(worst[0]), plain(worst[1]))
    return result


def farthest_from_island(design, registers, islands):
    """The register farthest from the centre of its nearest island (straight line, um)."""
    centres = []
    for spares in islands.values():
        placed = [spare.location for spare in spares if spare.location is not None]
        if placed:
            centres.append((sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed)))
    if not centres or not registers:
        return None
    worst = (-1.0, None)
    for name, (x, y) in registers:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > worst[0]:
            worst = (nearest, name)
    return design.um(worst[0]), plain(worst[1])


# revision field

def read_revision(design):
    cells = {}
    for name, (master, _, _) in design.components.items():
        found = REVISION.match(plain(name))
        if found:
            cells.setdefault(int(found.group(2)), {})[found.group(1)] = (name, master)
    bits = {}
    problems = []
    if not cells:
        return None, ["no u_revision tie cells"]
    for bit in range(max(REVISION_BITS, max(cells) + 1)):
        pair = cells.get(bit, {})
        if bit >= REVISION_BITS:
            problems.append(f"bit {bit} is beyond the {REVISION_BITS}-bit field")
            continue
        if set(pair) != {"high", "low"}:
            problems.append(f"bit {bit} has no {' or '.join(sorted({'high', 'low'} - set(pair)))} cell")
            continue
        driving = []
        for side, pin, prefix in (("high", "H", "TIEHI"), ("low", "L", "TIELO")):
            name, master = pair[side]
            if not master.startswith(prefix):
                problems.append(f"bit {bit}: {plain(name)} is {master}, not a {prefix} cell")
            net = design.connections.get(name, {}).get(pin)
            if net is not None and len(design.nets[net].pins) > 1:
                driving.append((side, net))
        if len(driving) != 1:
            which = "neither" if not driving else "both"
            problems.append(f"bit {bit} is driven by {which} of {plain(pair['high'][0])} and {plain(pair['low'][0])}")
            continue
        bits[bit] = (1 if driving[0][0] == "high" else 0, plain(driving[0][1]))
    return bits, problems


# report

def inventory(design, arguments):
    failures = []
    islands = find_islands(design)
    if not islands:
        failures.append("no spare island")
    island_problems = {}
    spares = []
    for island in sorted(islands, key=int):
        problems = check_island(design, island, islands[island], arguments.island_box)
        if problems:
            island_problems[island] = problems
            failures.extend(f"island {island}: {problem}" for problem in problems)
        spares.extend(islands[island])

    spare_names = {spare.name for spare in spares}
    registers = [(name, location) for name, (master, location, _) in design.components.items()
                 if REGISTER.match(master) and name not in spare_names and location is not None]
    farthest = farthest_registers(design, registers, spares)
    island_distance = farthest_from_island(design, registers, islands)

    rows = []
    for kind, (master, _, _, _) in KINDS.items():
        cells = [spare for spare in spares if spare.kind == kind]
        used = sum(spare.used for spare in cells)
        rows.append({"kind": kind, "master": master + LIBRARY, "total": len(cells), "used": used,
                     "free": len(cells) - used, "farthest": farthest[kind]})

    revision = None
    if design.name == arguments.revision_level or any(REVISION.match(plain(name)) for name in design.components):
        revision, problems = read_revision(design)
        failures.extend(f"revision: {problem}" for problem in problems)
    return {"islands": islands, "island_problems": island_problems, "registers": len(registers), "rows": rows,
            "revision": revision, "failures": failures, "island_distance": island_distance}


def island_rows(design, result):
    for island in sorted(result["islands"], key=int):
        spares = result["islands"][island]
        placed = [spare.location for spare in spares if spare.location is not None]
        x = design.um(sum(x for x, _ in placed) / len(placed)) if placed else float("nan")
        y = design.um(sum(y for _, y in placed) / len(placed)) if placed else float("nan")
        status = "incomplete" if island in result["island_problems"] else "complete"
        yield island, x, y, len(spares), sum(spare.used for spare in spares), status


def print_level(design, result):
    complete = len(result["islands"]) - len(result["island_problems"])
    print(f"{design.name}  {design.path}")
    print(f"  islands {len(result['islands'])}, complete {complete}; registers {result['registers']}")
    print(f"  {'island':<6} {'x um':>7} {'y um':>7} {'cells':>5} {'used':>5}  status")
    for island, x, y, cells, used, status in island_rows(design, result):
        print(f"  {island:<6} {x:>7.1f} {y:>7.1f} {cells:>5} {used:>5}  {status}")
    distance = result["island_distance"]
    if distance:
        print(f"  farthest register from an island's centre: {distance[0]:.1f} um, {distance[1]}")
    print(f"  {'kind':<6} {'master':<20} {'total':>5} {'used':>5} {'free':>5}  {'farthest register from a free spare'}")
    for row in result["rows"]:
        farthest = f"{row['farthest'][0]:7.1f} um  {row['farthest'][1]}" if row["farthest"] else "      - "
        print(f"  {row['kind']:<6} {row['master']:<20} {row['total']:>5} {row['used']:>5} {row['free']:>5}  {farthest}")
    bits = result["revision"]
    if bits is None:
        print("  revision: no field at this level")
    else:
        values = "".join(str(bits[bit][0]) if bit in bits else "?" for bit in reversed(range(REVISION_BITS)))
        byte = f"0x{int(values, 2):02X}" if "?" not in values else "unreadable"
        print(f"  revision: bits 7..0 {values}, byte {byte}")
        for bit in range(REVISION_BITS):
            if bit in bits:
                print(f"    bit {bit}  {bits[bit][0]}  net {bits[bit][1]}")
    for failure in result["failures"]:
        print(f"  FAIL  {failure}")


def write_csv(path, run, levels):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_inventory.py, made by {run}\n")
        for design, result in levels:
            bits = result["revision"]
            if bits is not None and len(bits) == REVISION_BITS:
                byte = sum(bits[bit][0] << bit for bit in bits)
                handle.write(f"# {design.name} revision byte 0x{byte:02X}\n")
            if result["island_distance"]:
                handle.write(f"# {design.name} farthest register from an island's centre "
                             f"{result['island_distance'][0]:.2f} um, {result['island_distance'][1]}\n")
        table = csv.writer(handle)
        table.writerow(["level", "def", "kind", "master", "islands", "total", "used", "free", "farthest_um",
                        "farthest_register"])
        for design, result in levels:
            for row in result["rows"]:
                farthest = row["farthest"] or ("", "")
                table.writerow([design.name, design.path, row["kind"], row["master"], len(result["islands"]),
                                row["total"], row["used"], row["free"],
                                f"{farthest[0]:.2f}" if farthest[0] != "" else "", farthest[1]])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--csv", help="table to write as well")
    parser.add_argument("--island-box", type=float, default=10.0, help="side of the box an island must fit (um)")
    parser.add_argument("--revision-level", default="fsc_top", help="design that must carry the revision field")
    parser.add_argument("--run", help="the command that made the table, named in the CSV")
    arguments = parser.parse_args()

    levels = []
    try:
        for path in arguments.defs:
            design = read_def(path)
            levels.append((design, inventory(design, arguments)))
    except (OSError, DefError) as error:
        print(f"SPARE ERROR: {error}")
        return 2

    for design, result in levels:
        print_level(design, result)
    if arguments.csv:
        run = arguments.run or "python3 " + " ".join(shlex.quote(word) for word in sys.argv)
        write_csv(arguments.csv, run, levels)
        print(f"spare inventory: wrote {arguments.csv}")

    failed = [design.name for design, result in levels if result["failures"]]
    islands = sum(len(result["islands"]) for _, result in levels)
    status = "FAIL" if failed else "PASS"
    print(f"{status}  spare_inventory: {len(levels)} level{'s' if len(levels) > 1 else ''}, {islands} islands"
          + (f", failing: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
