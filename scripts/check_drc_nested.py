#!/usr/bin/env python3
"""Markers of the top's DRC run that lie on a partition's SRAM macros.

The sign-off command's drc run at the top takes the top's own SRAM macros
as their LEF pins, but reads the partitions' GDS as drawn, where each SRAM
is an empty cell. The partition's grid lands its M4-to-M5 vias on the SRAMs'
M4 supply pins, so at the top each landing stands alone and breaks M4.W.3,
while the partition's own run, which takes the same SRAMs as their LEF pins,
passes on the same GDS. This check reads the top's markers of the named
rules and fails unless every one lies inside an SRAM outline of a placed
partition. It reads the sign-off's marker file, both levels' DEF and the
SRAM's LEF, and fails on a missing or unread input.

usage: check_drc_nested.py VIOLATIONS TOP_DEF BLOCK_DEF BLOCK MACRO_LEF MACRO RULE...
"""
import re
import sys


def fail(message):
    print(f"FAIL drc-nested: {message}")
    sys.exit(1)


def read_def(path, master):
    """DIEAREA size and the placements (x, y, orientation) of one master, in microns."""
    units = None
    die = None
    places = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        with open(path) as handle:
            for line in handle:
                if units is None:
                    found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                    if found:
                        units = int(found.group(1))
                        continue
                found = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = [int(v) for v in found.groups()]
                    continue
                if master in line:
                    found = pattern.match(line)
                    if found and found.group(2) == master:
                        places.append((found.group(1), int(found.group(3)), int(found.group(4)), found.group(5)))
    except OSError as error:
        fail(f"{path}: {error}")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, [(name, x / units, y / units, orient) for name, x, y, orient in places]


def read_lef_size(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    found = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"{path}: no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def to_top(box, place, size):
    """A box in the partition's frame, in the top's frame for the partition's placement."""
    x0, y0, x1, y1 = box
    px, py, orient = place
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    elif orient not in ("N", "FS"):
        fail(f"partition orientation {orient} is not handled")
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (px + x0, py + y0, px + x1, py + y1)


def main(argv):
    if len(argv) < 8:
        fail(__doc__.strip().splitlines()[-1])
    violations, top_def, block_def, block, macro_lef, macro = argv[1:7]
    rules = argv[7:]
    block_size, rams = read_def(block_def, macro)
    _, partitions = read_def(top_def, block)
    ram_size = read_lef_size(macro_lef, macro)
    if not rams or not partitions:
        fail(f"no {macro} in {block_def} or no {block} in {top_def}")
    outlines = []
    for part, px, py, orient in partitions:
        for ram, rx, ry, _ in rams:
            box = to_top((rx, ry, rx + ram_size[0], ry + ram_size[1]), (px, py, orient), block_size)
            outlines.append((f"{part}/{ram}", box))
    inside = 0
    outside = []
    total = 0
    try:
        lines = open(violations).read().splitlines()
    except OSError as error:
        fail(f"{violations}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{violations} line {number} not understood: {line}")
        if fields[0] not in rules:
            continue
        total += 1
        try:
            x0, y0, x1, y1 = (float(v) for v in fields[1:])
        except ValueError:
            fail(f"{violations} line {number} not understood: {line}")
        tolerance = 0.001
        if any(box[0] - tolerance <= min(x0, x1) and max(x0, x1) <= box[2] + tolerance
               and box[1] - tolerance <= min(y0, y1) and max(y0, y1) <= box[3] + tolerance
               for _, box in outlines):
            inside += 1
        else:
            outside.append(line)
    print(f"drc-nested: {total} markers of {', '.join(rules)}; {inside} inside the {len(outlines)} "
          f"{macro} outlines of the placed {block} copies, {len(outside)} outside")
    for line in outside[:10]:
        print(f"  outside: {line}")
    if outside:
        fail(f"{len(outside)} markers of {', '.join(rules)} lie outside the partitions' SRAMs")
    print("PASS drc-nested")


if __name__ == "__main__":
    main(sys.argv)
