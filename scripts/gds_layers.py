"""Compare two streams of a level layer by layer and placement by placement, for a metal-only revision.

    klayout -zz -r scripts/gds_layers.py -rd old=build/fsc_core_d0/6_final.gds -rd new=build/fsc_core_d1/6_final.gds \
        -rd top=fsc_core [-rd threads=4]

Exit status: 0 when only metal and via layers differ and every cell sits where it did, 1 when a base layer
or a placement differs, 2 when the comparison cannot run.
"""

import collections
import os
import sys
import time
import xml.etree.ElementTree

import pya


# Only M1 to M9 and V1 to V9 may change. Every other layer of the kit's map is cell content and must stay:
# the front-end and middle-of-line layers of the ASAP7 design rule manual, tables 2.1.1 and 2.2.1 (well, fin,
# gate, gate cut, active, SDT, selects, threshold masks, LIG, LISD and V0), its markers of table 2.4.1
# (dummy, SRAMDRC, boundary), and the substrate pin, text and die area layers of the layer map.
METAL_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIA_LAYERS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
INSTANCE_NAME = 1
TILE_UM = 50
PLACEMENT_LIMIT = 5000
CHANGE_LIMIT = 20000
SHOWN = 3


class CompareError(Exception):
    pass


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def layer_map():
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(path):
        raise CompareError(f"no layer map at {path} (is FLOW_HOME set?)")
    names = {}
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        words = (entry.findtext("name") or "").split()
        if "/" in source:
            layer, datatype = source.split("/")
            # names read "1 / 0 well drawing"
            label = " ".join(words[3:]) if words[1:2] == ["/"] else " ".join(words)
            names[(int(layer), int(datatype))] = label or source
    return names


def layer_class(key):
    return "metal" if key[0] in METAL_LAYERS else "via" if key[0] in VIA_LAYERS else "base"


def read_layout(path, top):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = pya.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise CompareError(f"{path} has no cell {top}")
    return layout


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def cells_under(layout, top):
    cell = layout.cell(top)
    return {layout.cell(index).name: layout.cell(index) for index in list(cell.called_cells()) + [cell.cell_index()]}


def cell_layers(cell, layers):
    """Layers with shapes in a cell or below it."""
    return {key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()}


def own_difference(cell_a, index_a, cell_b, index_b):
    """The XOR of a cell's own shapes on one layer, and whether its texts differ."""
    shapes_a = cell_a.shapes(index_a) if index_a is not None else None
    shapes_b = cell_b.shapes(index_b) if index_b is not None else None
    region_a = pya.Region(shapes_a) if shapes_a is not None else pya.Region()
    region_b = pya.Region(shapes_b) if shapes_b is not None else pya.Region()
    texts_a = sorted(str(text) for text in pya.Texts(shapes_a).each()) if shapes_a is not None else []
    texts_b = sorted(str(text) for text in pya.Texts(shapes_b).each()) if shapes_b is not None else []
    return region_a ^ region_b, texts_a != texts_b


def placement(instance):
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        trans += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
    return instance.cell.name, trans


def instances(cell):
    named = {}
    unnamed = collections.Counter()
    objects = {}
    for instance in cell.each_inst():
        name = instance.property(INSTANCE_NAME)
        key = placement(instance)
        if name is not None and name not in named:
            named[name] = key
        else:
            unnamed[key] += 1
        objects.setdefault(key, instance)
    return named, unnamed, objects


def flat_transforms(layout, top_index, index, memo):
    """Every transformation that places a cell in the top, or None past PLACEMENT_LIMIT."""
    if index in memo:
        return memo[index]
    memo[index] = None
    if index == top_index:
        result = [pya.ICplxTrans()]
    else:
        result = []
        for parent in layout.cell(index).each_parent_inst():
            outer = flat_transforms(layout, top_index, parent.parent_cell_index(), memo)
            if outer is None:
                return None
            for element in parent.child_inst().cell_inst.each_cplx_trans():
                result.extend(trans * element for trans in outer)
            if len(result) > PLACEMENT_LIMIT:
                return None
    memo[index] = result
    return result


def tiled_xor_area(layout_a, index_a, layout_b, index_b, top, threads):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    empty = pya.Region()
    processor.input("a", layout_a.cell(top).begin_shapes_rec(index_a) if index_a is not None else empty)
    processor.input("b", layout_b.cell(top).begin_shapes_rec(index_b) if index_b is not None else empty)
    total = AreaSum()
    processor.output("area", total)
    processor.queue("_output(area, (a ^ b).area(_tile.bbox))")
    processor.execute("flattened XOR")
    return total.total


def windowed_xor_area(layout_a, index_a, layout_b, index_b, top, window):
    """XOR area of the flattened top inside a window that holds every difference."""
    regions = []
    for layout, index in ((layout_a, index_a), (layout_b, index_b)):
        if index is None:
            regions.append(pya.Region())
            continue
        shapes = pya.RecursiveShapeIterator(layout, layout.cell(top), index, window, True)
        regions.append(pya.Region(shapes) & window)
    return (regions[0] ^ regions[1]).area()


def own_differences(cells_a, layers_a, cells_b, layers_b):
    differing = collections.defaultdict(list)
    local = {}
    for name in sorted(set(cells_a) & set(cells_b)):
        for key in sorted(set(layers_a) | set(layers_b)):
            region, texts = own_difference(cells_a[name], layers_a.get(key), cells_b[name], layers_b.get(key))
            if texts or not region.is_empty():
                differing[key].append(name)
                local[(name, key)] = region
    return differing, local


def placement_changes(cells_a, cells_b, routing_cells):
    """Placements that differ in each cell kept by both streams, named ones matched by instance name."""
    result = {"moved": [], "removed": [], "added": [], "vias": 0, "named": 0, "changes": []}
    for name in sorted(set(cells_a) & set(cells_b)):
        named_a, unnamed_a, objects_a = instances(cells_a[name])
        named_b, unnamed_b, objects_b = instances(cells_b[name])
        result["named"] += len(named_a)
        for instance in sorted(set(named_a) | set(named_b)):
            before = named_a.get(instance)
            after = named_b.get(instance)
            if before == after:
                continue
            if before is None:
                result["added"].append(f"{instance} ({after[0]} {after[1]})")
            elif after is None:
                result["removed"].append(f"{instance} ({before[0]} {before[1]})")
            else:
                result["moved"].append(f"{instance} ({before[0]} {before[1]} to {after[0]} {after[1]})")
            if before:
                result["changes"].append((name, "a", objects_a[before]))
            if after:
                result["changes"].append((name, "b", objects_b[after]))
        for side, difference, objects, listed in (("a", unnamed_a - unnamed_b, objects_a, result["removed"]),
                                                  ("b", unnamed_b - unnamed_a, objects_b, result["added"])):
            for key, count in difference.items():
                result["changes"].extend([(name, side, objects[key])] * count)
                if key[0] in routing_cells:
                    result["vias"] += count
                else:
                    listed.extend([f"unnamed {key[0]} {key[1]}"] * count)
    return result


def compare(old, new, top, threads):
    started = time.time()
    names = layer_map()
    layout = {"a": read_layout(old, top), "b": read_layout(new, top)}
    if abs(layout["a"].dbu - layout["b"].dbu) > 1e-12:
        raise CompareError(f"the database units differ ({layout['a'].dbu} and {layout['b'].dbu} um)")
    layers = {side: layers_of(layout[side]) for side in layout}
    cells = {side: cells_under(layout[side], top) for side in layout}
    read_seconds = time.time() - started

    # cells, with the router's via cells apart
    routing_cells = set()
    for side in layout:
        for name, cell in cells[side].items():
            if name.startswith("VIA") and all(layer_class(key) != "base" for key in cell_layers(cell, layers[side])):
                routing_cells.add(name)
    failures = []
    for side, other, path in (("a", "b", old), ("b", "a", new)):
        only = sorted(set(cells[side]) - set(cells[other]) - routing_cells)
        if only:
            failures.append(f"{len(only)} cells only in {path}, such as {' '.join(only[:SHOWN])}")

    differing, local = own_differences(cells["a"], layers["a"], cells["b"], layers["b"])
    placements = placement_changes(cells["a"], cells["b"], routing_cells)
    for text, items in (("moved or changed", placements["moved"]), (f"only in {old}", placements["removed"]),
                        (f"only in {new}", placements["added"])):
        if items:
            failures.append(f"{len(items)} placements {text}, such as {'; '.join(items[:SHOWN])}")

    # A placement that changed marks the layers of its cell, and its footprint joins the window of the
    # flattened XOR. Past CHANGE_LIMIT placements the level is laid out anew, which fails anyway, so the XOR
    # is left out: on the top it would take over ten minutes.
    windowed = len(placements["changes"]) <= CHANGE_LIMIT
    child_layers = {}
    for name, side, instance in placements["changes"]:
        child = instance.cell.name
        if (child, side) not in child_layers:
            child_layers[(child, side)] = cell_layers(instance.cell, layers[side])
            for key in child_layers[(child, side)]:
                if f"{child} placements" not in differing[key]:
                    differing[key].append(f"{child} placements")
        if windowed:
            for key in child_layers[(child, side)]:
                local.setdefault((name, key), pya.Region()).insert(instance.bbox_per_layer(layers[side][key]))
    base = sorted(key for key in differing if differing[key] and layer_class(key) == "base")
    if base:
        failures.append("base layers differ: " + ", ".join(f"{key[0]}/{key[1]} {names.get(key, '(not in the map)')}"
                                                           for key in base))
    compare_seconds = time.time() - started - read_seconds

    # flattened XOR of each layer that differs
    memo = {}
    top_index = layout["a"].cell(top).cell_index()
    rows = []
    tiled = 0
    for key in sorted((key for key in differing if differing[key]), key=lambda key: (layer_class(key) == "base", key)):
        if not windowed:
            rows.append((key, None))
            continue
        window = pya.Region()
        for (name, layer), region in local.items():
            if layer != key or region.is_empty():
                continue
            transforms = flat_transforms(layout["a"], top_index, cells["a"][name].cell_index(), memo)
            if transforms is None:
                window = None
                break
            for trans in transforms:
                window += region.transformed(trans)
        indexes = (layout["a"], layers["a"].get(key), layout["b"], layers["b"].get(key), top)
        if window is None:
            area = tiled_xor_area(*indexes, threads)
            tiled += 1
        elif window.is_empty():
            area = 0
        else:
            area = windowed_xor_area(*indexes, window.merged())
        rows.append((key, area * layout["a"].dbu * layout["a"].dbu))
    xor_seconds = time.time() - started - read_seconds - compare_seconds

    print(f"{top}: {old} against {new}")
    print(f"  {'layer':<8} {'name':<18} {'class':<6} {'xor area um2':>14}  differs in")
    for key, area in rows:
        listed = differing[key]
        listed = ", ".join(listed[:SHOWN]) + (f" and {len(listed) - SHOWN} more" if len(listed) > SHOWN else "")
        area = f"{area:14.4f}" if area is not None else f"{'-':>14}"
        print(f"  {f'{key[0]}/{key[1]}':<8} {names.get(key, '(not in the map)'):<18} {layer_class(key):<6} "
              f"{area}  {listed}")
    if not rows:
        print("  no layer differs")
    if not windowed:
        print(f"  flattened XOR left out, because {len(placements['changes'])} placements differ")
    print(f"  cells under {top}: {len(cells['a'])} and {len(cells['b'])}; named placements compared: "
          f"{placements['named']}, {len(placements['moved'])} moved or changed, {len(placements['removed'])} removed, "
          f"{len(placements['added'])} added; via placements changed in the cells: {placements['vias']}")
    print(f"  time: {read_seconds:.0f} s reading, {compare_seconds:.0f} s comparing cells, {xor_seconds:.0f} s "
          f"flattened XOR, of which {tiled} layers over the whole level on {threads} threads")
    for failure in failures:
        print(f"FAIL  {failure}")
    routing = {METAL_LAYERS.get(key[0]) or VIA_LAYERS.get(key[0]) for key, _ in rows if layer_class(key) != "base"}
    routing = " ".join(sorted(routing, key=lambda name: (name[0], int(name[1:])))) or "none"
    status = "FAIL" if failures else "PASS"
    print(f"{status}  gds_layers: {len(failures)} failures; metal and via layers that differ: {routing}")
    return 1 if failures else 0


def main():
    settings = globals()
    missing = [name for name in ("old", "new", "top") if name not in settings]
    if missing:
        print(f"GDS ERROR: give {' '.join(f'-rd {name}=...' for name in missing)}")
        return 2
    try:
        threads = int(settings.get("threads", 4))
        return compare(settings["old"], settings["new"], settings["top"], threads)
    except (CompareError, RuntimeError, ValueError, OSError) as error:
        print(f"GDS ERROR: {error}")
        return 2


sys.exit(main())
