#!/usr/bin/env python3
import re
import sys
from collections import Counter

RULE = "M4.S.2"
REACH = 100          # nm from the SRAM's pin edge into the SRAM

def fail(message):
    print("sram_m4_markers: %s" % message)
    print("CHECK sram_m4_markers none 0 FAIL")
    sys.exit(1)

if len(sys.argv) != 4:
    fail("usage: sram_m4_markers.py VIOLATIONS DEF SRAM_LEF")
violations_path, def_path, lef_path = sys.argv[1:]

def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))

# SRAM ABSTRACT
# Shapes in nm, in the LEF's own frame.
lef = read(lef_path)
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef, re.S | re.M)
if not macro:
    fail("%s has no MACRO" % lef_path)
master, body = macro.groups()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
if not size:
    fail("%s has no SIZE" % master)
width, height = (round(float(value) * 1000) for value in size.groups())

signal_pins = []
supply_stripes = []
for name, pin in re.findall(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M):
    use = re.search(r"USE (\w+) ;", pin)
    if not use:
        fail("pin %s has no USE" % name)
    for layer, rects in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|END)", pin, re.S):
        if layer != "M4":
            continue
        for rect in re.findall(r"RECT ([-\d. ]+) ;", rects):
            box = tuple(round(float(value) * 1000) for value in rect.split())
            if len(box) != 4:
                fail("pin %s has an unparsed RECT %s" % (name, rect))
            if use.group(1) == "SIGNAL":
                signal_pins.append((name, box))
            else:
                supply_stripes.append((name, box))
if not signal_pins or not supply_stripes:
    fail("%s has %d M4 signal pins and %d M4 supply stripes" % (master, len(signal_pins), len(supply_stripes)))
pin_edge = min(box[0] for name, box in signal_pins)

# SRAM PLACEMENTS
text = read(def_path)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not section:
    fail("%s has no UNITS or no COMPONENTS section" % def_path)
scale = int(units.group(1)) / 1000.0
placements = []
for statement in section.group(1).split(";"):
    if " %s " % master not in statement:
        continue
    found = re.fullmatch(r"\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)\s*" % master, statement)
    if not found:
        fail("unparsed component: %s" % statement.strip()[:100])
    name, x, y, orient = found.groups()
    if orient not in ("N", "S", "FN", "FS"):
        fail("%s is placed %s, which is not handled" % (name, orient))
    placements.append((name.replace("\\", ""), round(int(x) / scale), round(int(y) / scale), orient))
if not placements:
    fail("%s places no %s" % (def_path, master))

def to_lef(marker, placement):
    name, x, y, orient = placement
    x0, y0, x1, y1 = marker
    if orient in ("FN", "S"):
        x0, x1 = x + width - x1, x + width - x0
    else:
        x0, x1 = x0 - x, x1 - x
    if orient in ("S", "FS"):
        y0, y1 = y + height - y1, y + height - y0
    else:
        y0, y1 = y0 - y, y1 - y
    return x0, y0, x1, y1

# MARKERS
markers = []
lines = read(violations_path).splitlines()
if not lines:
    fail("%s holds no markers" % violations_path)
for number, line in enumerate(lines, 1):
    fields = line.split()
    try:
        if len(fields) != 5:
            raise ValueError
        box = tuple(round(float(value) * 1000) for value in fields[1:])
    except ValueError:
        fail("%s line %d is not RULE X0 Y0 X1 Y1: %s" % (violations_path, number, line[:100]))
    if fields[0] == RULE:
        markers.append(box)

# PIN AND STRIPE PAIRS
# A marker is an edge of the pin's end or of the stripe's start. Each must lie
# inside a footprint, near the pin edge, between a pin and the stripe it faces.
def overlaps(low, high, other_low, other_high):
    return min(high, other_high) > max(low, other_low)

outside = []
pairs = Counter()
per_sram = Counter()
for marker in markers:
    inside = [placement for placement in placements
              if placement[1] <= marker[0] and marker[2] <= placement[1] + width
              and placement[2] <= marker[1] and marker[3] <= placement[2] + height]
    local = to_lef(marker, inside[0]) if inside else None
    if local is None or local[0] < pin_edge or local[2] > pin_edge + REACH:
        outside.append((marker, "not within %.3f um of a %s pin edge" % (REACH / 1000.0, master)))
        continue
    x0, y0, x1, y1 = local
    facing = [(pin, stripe) for pin in signal_pins for stripe in supply_stripes
              if overlaps(y0, y1, pin[1][1], pin[1][3]) and overlaps(y0, y1, stripe[1][1], stripe[1][3])
              and pin[1][2] <= x0 and x1 <= stripe[1][0]
              and (x0 == pin[1][2] or x1 == stripe[1][0])]
    if len(facing) != 1:
        outside.append((marker, "at %s (%d, %d) to (%d, %d) nm but between no pin and stripe"
                        % ((inside[0][0],) + local)))
        continue
    pairs[facing[0]] += 1
    per_sram[inside[0][0]] += 1

# REPORT
def micron(box):
    return "%.3f %.3f %.3f %.3f" % tuple(value / 1000.0 for value in box)

print("rule %s: %d markers, %d %s placed, pin edge at x %.3f, reach %.3f um"
      % (RULE, len(markers), len(placements), master, pin_edge / 1000.0, REACH / 1000.0))
print("%-16s %-27s %-6s %-27s %7s %7s" % ("pin", "pin M4 (LEF, um)", "stripe", "stripe M4 (LEF, um)", "gap", "markers"))
for (pin, stripe), count in sorted(pairs.items(), key=lambda item: item[0][0][1][1]):
    print("%-16s %-27s %-6s %-27s %7.3f %7d"
          % (pin[0], micron(pin[1]), stripe[0], micron(stripe[1]), (stripe[1][0] - pin[1][2]) / 1000.0, count))
for name, count in sorted(per_sram.items()):
    print("%-48s %4d markers" % (name, count))
for marker, reason in outside:
    print("marker %s: %s" % (micron(marker), reason))
verdict = "PASS" if not outside else "FAIL"
print("CHECK sram_m4_markers %d 0 %s" % (len(outside), verdict))
sys.exit(0 if verdict == "PASS" else 1)
