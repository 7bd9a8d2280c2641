#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

METAL = re.compile(r"M\d$")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_merge.py DEF GDS")
    def_file, gds_file = sys.argv[1:]
    top_name = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"DESIGN\s+(\S+)\s*;", line)
            if found:
                top_name = found.group(1)
                break
    if top_name is None:
        sys.exit(f"{def_file}: no DESIGN statement")

    # READ
    # Cells are taken from the kit's GDS, never drawn from their LEF. The
    # LEF files are named here because the technology file's own paths count
    # from the DEF's folder. Placement regions are no layout and stay out.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH_FILE"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    lefdef.read_lef_with_def = False
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = os.environ["GDS_FILES"].split()
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{def_file}: the layout has no cell {top_name}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # EMPTY CELLS
    # A placed cell without shapes is allowed only for the names of
    # GDS_ALLOW_EMPTY, the register-file macro that has no layout.
    allowed = [re.compile(pattern) for pattern in os.environ["GDS_ALLOW_EMPTY"].split()]
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed
                   if layout.cell(index).bbox().empty())
    refused = [name for name in empty if not any(pattern.fullmatch(name) for pattern in allowed)]
    if refused:
        sys.exit(f"cells without a layout: {' '.join(refused)}")

    # PIN SHAPES
    # The block's pins are drawn as metal as well, so that wires of the level
    # above that end on a pin meet drawn metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or not METAL.match(info.name.split(".")[0] if info.name else ""):
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                top.shapes(drawn).insert(shape)
                copied += 1

    layout.write(gds_file)
    print(f"{gds_file}: top {top_name}, {top.child_instances()} instances of "
          f"{len(placed)} cells, empty cells {' '.join(empty) or 'none'}, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
