import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
from gds import read_placed_layout, write_stream

# klayout -zz -r flow/fsc_top/stream.py -rd def_file=D -rd gds_file=G -rd top=T -rd lefs="L..."
#   -rd cell_gds="C..." -rd blocks="NAME=GDS ..." -rd allow_empty=REGEX
layout = read_placed_layout(def_file, lefs, cell_gds, top)


def same_cell(one_layout, one, other_layout, other):
    """Both cells hold the same shapes on every layer."""
    for layer in one_layout.layer_indexes():
        info = one_layout.get_info(layer)
        other_layer = other_layout.find_layer(info)
        mine = pya.Region(one.begin_shapes_rec(layer))
        theirs = pya.Region() if other_layer is None else pya.Region(other.begin_shapes_rec(other_layer))
        if not (mine ^ theirs).is_empty():
            return False
    return True


def copy_cell(source, index, target, cells, prefix):
    """Draws a cell of the block's stream into the top, with what it calls; returns the top's cell."""
    if index in cells:
        return cells[index]
    cell = source.cell(index)
    own = layout.cell(cell.name)
    if target is None and own is not None and same_cell(source, cell, layout, own):
        cells[index] = own
        return own
    if target is None:
        target = layout.create_cell(cell.name if own is None else f"{prefix}_{cell.name}")
    cells[index] = target
    for layer in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        placed = instance.cell_inst
        placed.cell_index = copy_cell(source, instance.cell_index, None, cells, prefix).cell_index()
        target.insert(placed)
    return target


# Each block's own stream fills its empty cell. The block's cells that the top already holds under the
# same name (the kit's cells, the vias of the technology) are shared where they are drawn alike; any
# other cell of the block keeps its drawing under a name of its own.
for entry in blocks.split():
    name, path = entry.split("=", 1)
    block = pya.Layout()
    block.read(path)
    if block.cell(name) is None or layout.cell(name) is None:
        sys.exit(f"gds: no cell {name} in {path} or in the top")
    before = {cell.name for cell in layout.each_cell()} - {name}
    cells = {}
    copy_cell(block, block.cell(name).cell_index(), layout.cell(name), cells, name)
    shared = sum(1 for cell in cells.values() if cell.name in before)
    print(f"gds: {name} from {path}, {len(cells) - 1} cells below it, {shared} of them shared with the top")

write_stream(layout, top, allow_empty, gds_file)
