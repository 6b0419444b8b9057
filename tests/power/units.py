#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ROW_ORDER, InputError, Netlist, cell_kind, print_table

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIND_ORDER = ["sequential", "combinational", "clock network", "macro", "physical"]


def fail(message):
    print("units: %s" % message, file=sys.stderr)
    sys.exit(1)


def milliwatts(values):
    return ["%.3f" % (1e3 * value) for value in values]


def add(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for column, value in enumerate(values):
        entry[column + 1] += value


if len(sys.argv) != 3:
    fail("usage: units.py INSTANCES_TSV FINAL_NETLIST")
table_path, netlist_path = sys.argv[1:]

# POWER TABLE
power = {}
try:
    with open(table_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail("%s: header is %s, not %s" % (table_path, header, HEADER))
        for number, text in enumerate(table, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail("%s:%d: %d fields, not %d" % (table_path, number, len(fields), len(HEADER)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s:%d: unparsed power figure in '%s'" % (table_path, number, text.strip()))
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail("%s:%d: total_w is not the sum of the other three" % (table_path, number))
            if fields[0] in power:
                fail("%s:%d: instance %s appears twice" % (table_path, number, fields[0]))
            power[fields[0]] = (fields[1], values)
except OSError as error:
    fail(str(error))
if not power:
    fail("%s has no instances" % table_path)

# ROWS FROM THE NETLIST
try:
    netlist = Netlist(netlist_path)
    roots, rows = netlist.rows()
except InputError as error:
    fail(str(error))
missing = sorted(set(netlist.cells) - set(power))
if missing:
    fail("%d netlist instances are missing from the power table, as %s" % (len(missing), missing[0]))

# SUMS
units = {}
kinds = {}
flavors = {}
unnamed = {}
for instance, (cell, values) in power.items():
    if instance in netlist.cells:
        if netlist.cells[instance] != cell:
            fail("%s is %s in the power table and %s in the netlist" % (instance, cell, netlist.cells[instance]))
        row = rows[instance]
    elif cell_kind(cell) == "physical":
        # Fill cells are in the layout but not in the netlist
        row = "physical"
    else:
        fail("%s (%s) of the power table is not in the netlist" % (instance, cell))
    add(units, row, values)
    if row in ("port buffers", "other"):
        add(unnamed, (row, re.sub(r"\d+", "N", instance)), values)
    kind = {"flop": "sequential", "latch": "sequential", "macro": "macro", "physical": "physical"}.get(
        cell_kind(cell), "combinational")
    if row == "clock tree":
        kind = "clock network"
    add(kinds, kind, values)
    flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if kind != "physical":
        add(flavors, {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavor.group(1)] if flavor else "macro", values)

# The table leaves out the fixed power.macro_mw of each SRAM, which sign-off adds
# to its macro and total figures, so those read 16 x 1.5 mW lower here.
total = [0, 0.0, 0.0, 0.0, 0.0]
for values in power.values():
    total[0] += 1
    for column, value in enumerate(values[1]):
        total[column + 1] += value
if total[4] <= 0.0:
    fail("%s adds up to no power" % table_path)
headers = ["row", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share"]


def line(name, entry):
    return [name, entry[0]] + milliwatts(entry[1:]) + ["%.1f%%" % (100.0 * entry[4] / total[4])]


print("power table %s, netlist %s, clock from %s" % (table_path, netlist_path, ", ".join(sorted(roots))))
print()

# BY UNIT
print_table(headers, [line(row, units[row]) for row in ROW_ORDER if row in units] + [line("total", total)])
print()

# BY KIND
print_table(["kind"] + headers[1:], [line(kind, kinds[kind]) for kind in KIND_ORDER if kind in kinds]
            + [line("total", total)])
print()

# BY THRESHOLD
# Standard cells by Vt, fill and taps left out. Leakage at the power corner.
print_table(["Vt", "instances", "total mW", "leakage uW", "leakage share"], [
    [flavor, flavors[flavor][0], "%.3f" % (1e3 * flavors[flavor][4]), "%.2f" % (1e6 * flavors[flavor][3]),
     "%.1f%%" % (100.0 * flavors[flavor][3] / total[3])] for flavor in ("RVT", "LVT", "SLVT", "macro") if flavor in flavors])
print()

# CELLS WITHOUT A UNIT NAME
if unnamed:
    print_table(["row", "name"] + headers[1:], [[key[0]] + line(key[1], unnamed[key]) for key in sorted(
        unnamed, key=lambda key: (ROW_ORDER.index(key[0]), -unnamed[key][4]))])
    print()

# SUM CHECK
for title, sums in (("units", units), ("kinds", kinds)):
    counted = sum(entry[0] for entry in sums.values())
    summed = sum(entry[4] for entry in sums.values())
    print("%s: %d instances and %.6f mW, table: %d instances and %.6f mW" % (
        title, counted, 1e3 * summed, total[0], 1e3 * total[4]))
    if counted != total[0] or abs(summed - total[4]) > 1e-9 * abs(total[4]):
        fail("the %s rows do not add up to the table's total" % title)
print("leakage total %.3f mW" % (1e3 * total[3]))
