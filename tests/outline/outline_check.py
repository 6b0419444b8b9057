import re
import sys

import klayout.db as db

# INPUTS
if len(sys.argv) != 3:
    sys.exit("usage: outline_check.py LAYOUT.gds LAYOUT.def")
gds_path, def_path = sys.argv[1:3]

units = None
die = None
with open(def_path) as def_file:
    for line in def_file:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s+(.*);", line)
        if match:
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
            if len(points) != 2:
                sys.exit("%s: DIEAREA is not a rectangle: %s" % (def_path, line.strip()))
            die = [int(value) for point in points for value in point]
        if line.startswith("COMPONENTS"):
            break
if units is None or die is None:
    sys.exit("%s: no UNITS DISTANCE or DIEAREA before COMPONENTS" % def_path)
die_um = [value / units for value in die]

layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("%s: %d top cells, expected one" % (gds_path, len(tops)))
top = tops[0]
die_box = db.DBox(*die_um).to_itype(layout.dbu)
if die_box.width() <= 0 or die_box.height() <= 0:
    sys.exit("empty die %s" % die_um)

# SHAPES BEYOND THE DIE
# Every shape of every layer, flattened through the hierarchy, that reaches
# past the outline, found by searching four bands around the die. A text
# counts by its position.
reach = max(die_box.width(), die_box.height())
bands = {
    "west": db.Box(die_box.left - reach, die_box.bottom - reach, die_box.left, die_box.top + reach),
    "east": db.Box(die_box.right, die_box.bottom - reach, die_box.right + reach, die_box.top + reach),
    "south": db.Box(die_box.left - reach, die_box.bottom - reach, die_box.right + reach, die_box.bottom),
    "north": db.Box(die_box.left - reach, die_box.top, die_box.right + reach, die_box.top + reach),
}
beyond = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for edge, band in bands.items():
        iterator = top.begin_shapes_rec_touching(layer_index, band)
        for item in iterator.each():
            box = item.shape().bbox().transformed(item.trans())
            overhang = max(die_box.left - box.left, box.right - die_box.right,
                           die_box.bottom - box.bottom, box.top - die_box.top)
            if overhang <= 0:
                continue
            key = ("%d/%d" % (info.layer, info.datatype), edge)
            worst, count, example = beyond.get(key, (0, 0, None))
            if overhang > worst:
                example = box.to_dtype(layout.dbu)
            beyond[key] = (max(worst, overhang), count + 1, example)
if top.bbox().empty() or not die_box.overlaps(top.bbox()):
    sys.exit("%s: the top cell %s holds nothing on the die" % (gds_path, top.name))

# REPORT
print("die %.3f %.3f %.3f %.3f um, top cell %s spans %s um on %d layers"
      % (*die_um, top.name, top.bbox().to_dtype(layout.dbu), len(layout.layer_indexes())))
if not beyond:
    print("outline: PASS, no shape beyond the die")
    sys.exit(0)
print("%-10s %-6s %7s %10s  %s" % ("layer", "edge", "shapes", "past (nm)", "worst shape (um)"))
for (layer, edge), (worst, count, example) in sorted(beyond.items()):
    print("%-10s %-6s %7d %10.1f  %s" % (layer, edge, count, worst * layout.dbu * 1000, example))
print("outline: FAIL, %d shapes beyond the die" % sum(count for _, count, _ in beyond.values()))
sys.exit(1)
