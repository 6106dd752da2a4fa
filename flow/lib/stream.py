# GDS of a routed DEF: the DEF's wires and vias, each cell from its library GDS.
# Run by klayout -b -r with -rd def_file, lef_files, gds_files (comma lists),
# top, out_file and allow_empty (a regular expression of cells without GDS).
import os
import re
import sys

import pya

# LEF paths are made absolute here, since KLayout reads a relative one from
# the DEF's folder. The platform's technology file names them so, and a DEF
# read from elsewhere then loses its vias with only a warning; and the top's
# first GDS (run 41) missed the partition's LEF, whose path was relative, and
# mirrored u_bank1 and u_bank3 about their left edges onto the west
# partitions.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files.split(",")]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells come from their GDS; only the top and the router's vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split(","):
    layout.read(name)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in streamed.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if empty is not None and empty.fullmatch(cell.name):
            print(f"stream: {cell.name} has no GDS and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no GDS")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
streamed.write(out_file)
print(f"stream: {out_file}, {sum(1 for _ in streamed.each_cell())} cells")
