import os
import re
import sys

import pya


def write_stream(layout, top, allow_empty, gds_file):
    """Writes the top and every cell below it, or exits on a cell that is empty or placed nowhere."""
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no drawn layout and stays empty, as allowed")
            else:
                print(f"gds: {cell.name} has no drawn layout")
                errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1

    if errors:
        sys.exit(1)

    # no time stamps, so that the same layout streams to the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(gds_file, save_options)
    print(f"gds: wrote {gds_file} with {merged.cells()} cells")


def read_placed_layout(def_file, lefs, cell_gds, top):
    """Reads the DEF with the kit's layer map, and puts the drawn layout of the cells in place of their
    LEF views."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # The kit's technology holds the layer map. Its LEF paths are relative to the folder of the DEF, so
    # they are replaced by the absolute ones given here.
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # the LEF views of the cells and blocks give way to their drawn layout; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds.split():
        layout.read(path)
    return layout


# The top's stream imports from here, so the core's stream runs only when this file is the script.
if __name__ == "__main__":
    # klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd top=T -rd lefs="L..." -rd cell_gds="C..."
    #   -rd allow_empty=REGEX
    layout = read_placed_layout(def_file, lefs, cell_gds, top)
    write_stream(layout, top, allow_empty, gds_file)
