"""A level's GDS opened in KLayout: one top cell, named after the level, whose
bounding box is the final DEF's die, and every instantiated cell drawn except
the SRAMs, which have no layout in the kit.
$PYTHON_EXE scripts/check_gds.py GDS TOP DEF"""
import re
import sys

import klayout.db as kdb

gds, top, def_file = sys.argv[1:4]
failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
    failures += 0 if ok else 1


def die_of(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
    raise ValueError(f"{path}: no DIEAREA")


layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    result("gds-read", False, f"{gds}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
result("gds-read", tops == [top], f"{gds}, {layout.cells()} cells, top cells {tops}")
if top not in tops:
    sys.exit(1)

box = layout.cell(top).dbbox()
die = die_of(def_file)
drawn = [box.left, box.bottom, box.right, box.top]
result("gds-bbox", all(abs(a - b) < 0.001 for a, b in zip(drawn, die)),
       f"({box.left:g} {box.bottom:g}) ({box.right:g} {box.top:g}) um, die ({die[0]:g} {die[1]:g}) ({die[2]:g} {die[3]:g})")

empty = sorted(cell.name for cell in layout.each_cell() if cell.name != top and cell.is_empty())
blank = [name for name in empty if not name.startswith("fakeram7_")]
result("gds-cells", not blank,
       f"empty: {', '.join(empty) or 'none'}{'' if not blank else ' (only the SRAMs may be)'}")

sys.exit(1 if failures else 0)
