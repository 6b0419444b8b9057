#!/usr/bin/env python3
import csv
import math
import re
import sys

# Margin over the report's 20 um, for the offset between a cell's origin and its centre.
REACH = 22.0

if len(sys.argv) != 5:
    sys.exit("usage: drop_clusters.py LAYOUT.def spares.csv BAD.def BAD.csv")
def_path, record_path, bad_def, bad_record = sys.argv[1:5]

# SPARE FLOPS
with open(record_path) as handle:
    record = list(csv.reader(handle))
flops = [(row[1].split("_")[1], float(row[4]), float(row[5])) for row in record[1:] if row[2] == "sdfh"]
if not flops:
    sys.exit("%s: no spare flop" % record_path)

# OP QUEUE REGISTERS
with open(def_path) as handle:
    lines = handle.read().splitlines()
units = None
registers = []
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = re.match(r"\s*- (u_op_queue\.\S+) SDFH\S* .*\( (-?\d+) (-?\d+) \)", line)
    if match and units:
        registers.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
if not registers:
    sys.exit("%s: no op queue register" % def_path)

# The register with the fewest clusters in reach loses all of them.
def clusters_near(register):
    _, x, y = register
    return sorted({tag for tag, flop_x, flop_y in flops if math.hypot(x - flop_x, y - flop_y) <= REACH})

register = min(registers, key=lambda entry: (len(clusters_near(entry)), entry[0]))
dropped = clusters_near(register)
cells = re.compile(r"spare_(%s)_" % "|".join(dropped))

# BAD COPIES
with open(bad_record, "w") as handle:
    csv.writer(handle, lineterminator="\n").writerows(
        row for row in record if not cells.match(row[1] + "_"))

output = []
section = None
skipping = False
kept = 0
for line in lines:
    fields = line.split()
    if fields[:1] in (["COMPONENTS"], ["NETS"]):
        section, kept, start = fields[0], 0, len(output)
    elif fields[:2] == ["END", section]:
        output[start] = "%s %d ;" % (section, kept)
        section = None
    elif section and not skipping and fields[:1] == ["-"]:
        skipping = bool(cells.match(fields[1] + "_"))
        kept += not skipping
    if section == "NETS":
        line = re.sub(r" \( spare_(%s)_\S+ \S+ \)" % "|".join(dropped), "", line)
    if not skipping:
        output.append(line)
    if skipping and line.rstrip().endswith(";"):
        skipping = False
with open(bad_def, "w") as handle:
    handle.write("\n".join(output) + "\n")
print("%s loses clusters %s" % (register[0].replace("\\", ""), " ".join(dropped)))
