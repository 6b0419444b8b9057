#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ROW_ORDER, STANDARD_CELL, InputError, Netlist, print_table

FLAVOURS = ["R", "L", "SL"]
LEF = "platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef"
STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "SIZE", "SYMMETRY", "ORIGIN", "FOREIGN", "DIRECTION",
              "USE", "LAYER", "RECT", "SHAPE", "SITE"}
BLOCKS = {"MACRO", "SITE", "PIN", "PORT", "OBS"}


def fail(message):
    print("vt_mix: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_lef(path, flavour):
    sizes = {}
    blocks = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    for number, text in enumerate(lines, 1):
        fields = text.split()
        where = "%s:%d" % (path, number)
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        name = fields[1] if len(fields) == 2 else None
        if keyword in BLOCKS and not text.rstrip().endswith(";"):
            if len(fields) > 2 or (name is None) != (keyword in ("PORT", "OBS")):
                fail("%s: unparsed line '%s'" % (where, text.strip()))
            if keyword == "MACRO" and blocks:
                fail("%s: MACRO inside another block" % where)
            if keyword == "MACRO" and not name.endswith("_ASAP7_75t_" + flavour):
                fail("%s: %s in the %s library" % (where, name, flavour))
            blocks.append((keyword, name))
        elif keyword == "END":
            if name == "LIBRARY" and not blocks:
                return sizes
            if not blocks or len(fields) > 2 or blocks[-1][1] != name:
                fail("%s: '%s' closes no open block" % (where, text.strip()))
            closed = blocks.pop()
            if closed[0] == "MACRO" and closed[1] not in sizes:
                fail("%s: MACRO %s has no SIZE" % (where, closed[1]))
        elif keyword == "SIZE" and blocks and blocks[-1][0] == "MACRO":
            match = re.fullmatch(r"\s*SIZE\s+(\d+\.?\d*)\s+BY\s+(\d+\.?\d*)\s*;\s*", text)
            if not match:
                fail("%s: unparsed SIZE '%s'" % (where, text.strip()))
            sizes[blocks[-1][1]] = float(match.group(1)) * float(match.group(2))
        elif keyword not in STATEMENTS or not text.rstrip().endswith(";"):
            fail("%s: unparsed line '%s'" % (where, text.strip()))
    fail("%s ends without END LIBRARY" % path)


if len(sys.argv) != 2:
    fail("usage: vt_mix.py NETLIST")
if not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set, so the cell LEFs cannot be found")

# CELL AREAS
areas = {}
for flavour in FLAVOURS:
    sizes = read_lef(os.path.join(os.environ["FLOW_HOME"], LEF % flavour), flavour)
    if not sizes:
        fail("the %s library has no cells" % flavour)
    areas.update(sizes)

# CELLS BY ROW AND FLAVOUR
try:
    netlist = Netlist(sys.argv[1])
    roots, rows = netlist.rows()
except InputError as error:
    fail(str(error))
counts = {}
macros = {}
for instance, cell in netlist.cells.items():
    if rows[instance] == "SRAM macros":
        macros[cell] = macros.get(cell, 0) + 1
        continue
    if cell not in areas:
        fail("%s (%s) is in none of the cell LEFs" % (instance, cell))
    flavour = STANDARD_CELL.match(cell).group(2)
    for row in (rows[instance], "total"):
        entry = counts.setdefault(row, {name: [0, 0.0] for name in FLAVOURS})
        entry[flavour][0] += 1
        entry[flavour][1] += areas[cell]
if "total" not in counts:
    fail("%s has no standard cells" % sys.argv[1])


def line(row, entry):
    cells = sum(entry[flavour][0] for flavour in FLAVOURS)
    area = sum(entry[flavour][1] for flavour in FLAVOURS)
    return ([row] + [entry[flavour][0] for flavour in FLAVOURS] + ["%.1f" % entry[flavour][1] for flavour in FLAVOURS]
            + ["%.1f%%" % (100.0 * entry[flavour][1] / area if area else 0.0) for flavour in ("L", "SL")]
            + [cells, "%.1f" % area])


print("netlist %s, cell sizes from %s" % (sys.argv[1], os.path.join(os.environ["FLOW_HOME"], LEF % "{R,L,SL}")))
print()
print_table(["row", "R cells", "L cells", "SL cells", "R um2", "L um2", "SL um2", "L area", "SL area", "cells", "um2"],
            [line(row, counts[row]) for row in ROW_ORDER + ["total"] if row in counts])
print()
print("macros without a Vt flavour, left out above: %s" % (
    ", ".join("%d %s" % (count, cell) for cell, count in sorted(macros.items())) or "none"))
