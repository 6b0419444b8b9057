#!/usr/bin/env python3
import re
import sys

import numpy

BLOCKED_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# An opening in the obstructions may reach this far past its pin, which
# leaves room for the spacing around the pin and no more.
ACCESS_MARGIN_UM = 0.1
ORDER_PRECISION_UM = 0.001      # the pin order file gives three decimals

failures = []


def fail(message):
    print("lef: %s" % message)
    print("CHECK views_lef none 0 FAIL")
    sys.exit(1)


def fault(item, message):
    failures.append(item)
    if failures.count(item) <= 10:
        print("%s: %s" % (item, message))


if len(sys.argv) != 5:
    fail("usage: lef.py DEF LEF PIN_ORDER INTERFACE_RST")
def_path, lef_path, order_path, interface_path = sys.argv[1:]
try:
    def_text = open(def_path).read()
    lef_lines = open(lef_path).read().split("\n")
    order_lines = open(order_path).read().split("\n")
    interface_text = open(interface_path).read()
except OSError as error:
    fail(str(error))


# GEOMETRY
# Boxes are (x0, y0, x1, y1) in DEF database units.
def union_area(boxes):
    if not boxes:
        return 0
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    covered = grid_mask(boxes, xs, ys)
    widths = numpy.diff(numpy.array(xs, dtype=numpy.int64))
    heights = numpy.diff(numpy.array(ys, dtype=numpy.int64))
    return int((covered * numpy.outer(widths, heights)).sum())


def grid_mask(boxes, xs, ys):
    x_index = {x: index for index, x in enumerate(xs)}
    y_index = {y: index for index, y in enumerate(ys)}
    mask = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        mask[x_index[x0]:x_index[x1], y_index[y0]:y_index[y1]] = True
    return mask


def same_shapes(first, second):
    area = union_area(first)
    return area == union_area(second) and area == union_area(first + second)


def extent(boxes):
    if not boxes:
        return "nothing"
    return "(%.3f, %.3f) (%.3f, %.3f)" % (min(box[0] for box in boxes) / dbu, min(box[1] for box in boxes) / dbu,
                                          max(box[2] for box in boxes) / dbu, max(box[3] for box in boxes) / dbu)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(box, outline):
    return (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))


def transform(box, origin, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points) + origin[0], min(p[1] for p in points) + origin[1],
            max(p[0] for p in points) + origin[0], max(p[1] for p in points) + origin[1])


# DEF
design = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
pins_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", def_text, re.S | re.M)
special_section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
if not design or not units or not die:
    fail("%s has no DESIGN, UNITS or rectangular DIEAREA" % def_path)
if not pins_section or not special_section:
    fail("%s has no PINS or SPECIALNETS section" % def_path)
dbu = int(units.group(1))
die_x, die_y, die_x1, die_y1 = (int(value) for value in die.groups())

def_pins = {}
statements = [statement.strip() for statement in pins_section.group(2).split(";") if statement.strip()]
if len(statements) != int(pins_section.group(1)):
    fail("PINS declares %s pins, %d found" % (pins_section.group(1), len(statements)))
for statement in statements:
    head = re.match(r"- (\S+) \+ NET (\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    if not head or not direction:
        fail("unparsed pin: %s" % statement[:100])
    name = head.group(1)
    shapes = []
    for port in re.split(r"\+ PORT", statement)[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not layers or re.search(r"\+ (POLYGON|VIA)", port):
            fail("unparsed port of pin %s" % name)
        origin = (int(place.group(1)) - die_x, int(place.group(2)) - die_y)
        for layer, *box in layers:
            shapes.append((layer, transform(tuple(int(value) for value in box), origin, place.group(3))))
    if not shapes:
        fail("pin %s has no port" % name)
    def_pins[name] = {"direction": direction.group(1), "shapes": shapes}

# Straps of the supply nets, as path segments with their width.
straps = {net: [] for net in SUPPLY_USES}
for statement in special_section.group(1).split(";"):
    head = re.match(r"\s*- (\S+)", statement)
    if not head or head.group(1) not in straps:
        continue
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        wire = re.match(r"\s*(\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$",
                        segment)
        if not wire or wire.group(1) not in SUPPLY_LAYERS:
            continue
        layer, width = wire.group(1), int(wire.group(2))
        x0, y0 = int(wire.group(3)), int(wire.group(4))
        x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
        y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
        half = width // 2
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            fail("diagonal strap of %s on %s" % (head.group(1), layer))
        straps[head.group(1)].append((layer, (box[0] - die_x, box[1] - die_y, box[2] - die_x, box[3] - die_y)))

# LEF
lef_pins = {}
obstructions = {}
macros = []
size = None
lef_dbu = None
finished = False
pin = None
section = None
layer = None
for number, raw in enumerate(lef_lines, 1):
    line = raw.split("#")[0].strip()
    if not line:
        continue
    fields = line.rstrip(";").split()
    keyword = fields[0]
    if line == "END LIBRARY":
        finished = section is None
        continue
    if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
                   "PROPERTYDEFINITIONS") or line == "END UNITS":
        continue
    if keyword == "DATABASE":
        lef_dbu = int(fields[2])
    elif keyword == "MACRO":
        macros.append(fields[1])
    elif keyword == "ORIGIN":
        if float(fields[1]) != 0 or float(fields[2]) != 0:
            fail("line %d: the macro's ORIGIN is not 0 0" % number)
    elif keyword == "SIZE":
        size = (float(fields[1]), float(fields[3]))
    elif keyword == "PIN":
        pin = fields[1]
        lef_pins[pin] = {"direction": None, "use": None, "shapes": []}
        section = "pin"
    elif keyword == "DIRECTION" and section == "pin":
        lef_pins[pin]["direction"] = fields[1]
    elif keyword == "USE" and section == "pin":
        lef_pins[pin]["use"] = fields[1]
    elif keyword == "SHAPE" and section == "pin":
        continue
    elif keyword == "PORT" and section == "pin":
        section = "port"
    elif keyword == "OBS":
        section = "obs"
    elif keyword == "LAYER" and section in ("port", "obs"):
        layer = fields[1]
    elif keyword == "RECT" and section in ("port", "obs") and layer:
        if lef_dbu is None:
            fail("line %d: a shape before the UNITS" % number)
        values = [round(float(value) * dbu) for value in fields[1:5]]
        box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
               max(values[1], values[3]))
        if section == "port":
            lef_pins[pin]["shapes"].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
    elif keyword == "END" and section == "port" and len(fields) == 1:
        section, layer = "pin", None
    elif keyword == "END" and section == "pin" and fields[1:] == [pin]:
        section, pin = None, None
    elif keyword == "END" and section == "obs" and len(fields) == 1:
        section, layer = None, None
    elif keyword == "END" and section is None and len(fields) == 2:
        continue
    else:
        fail("line %d: unparsed: %s" % (number, line))
if size is None or lef_dbu is None:
    fail("%s has no SIZE or UNITS" % lef_path)
if not finished:
    fail("%s ends before END LIBRARY" % lef_path)
width, height = round(size[0] * dbu), round(size[1] * dbu)
outline = (0, 0, width, height)
print("outline: LEF %.3f x %.3f um, DEF %.3f x %.3f um, %d LEF pins, %d DEF pins"
      % (size[0], size[1], (die_x1 - die_x) / dbu, (die_y1 - die_y) / dbu, len(lef_pins), len(def_pins)))
if (width, height) != (die_x1 - die_x, die_y1 - die_y):
    fault("outline", "the LEF size differs from the DEF die area")
if macros != [design.group(1)]:
    fault("outline", "the LEF holds the macros %s, not %s alone" % (" ".join(macros), design.group(1)))

# PINS
for name, expected in sorted(def_pins.items()):
    found = lef_pins.get(name)
    if found is None:
        fault("pins", "%s is in the DEF and not in the LEF" % name)
        continue
    if found["direction"] != expected["direction"]:
        fault("pins", "%s is %s in the LEF and %s in the DEF" % (name, found["direction"], expected["direction"]))
    layers = {layer for layer, _ in expected["shapes"] + found["shapes"]}
    for layer in sorted(layers):
        ours = [box for shape_layer, box in expected["shapes"] if shape_layer == layer]
        theirs = [box for shape_layer, box in found["shapes"] if shape_layer == layer]
        if not same_shapes(ours, theirs):
            fault("pins", "%s on %s: %d LEF shapes in %s, %d DEF shapes in %s"
                  % (name, layer, len(theirs), extent(theirs), len(ours), extent(ours)))
for name in sorted(set(lef_pins) - set(def_pins)):
    fault("pins", "%s is in the LEF and not in the DEF" % name)

# Both long edges abut a neighbour, so no pin shape may reach past them.
beyond = sorted({(name, layer) for name, found in lef_pins.items() for layer, box in found["shapes"]
                 if clip(box, (0, 0, width, height)) != box})
if beyond:
    fault("outline", "%d pin shapes reach past the outline, as %s" % (
        len(beyond), " ".join("%s on %s" % pair for pair in beyond[:4])))

# SUPPLIES
for net, use in SUPPLY_USES.items():
    found = lef_pins.get(net)
    if found is None:
        fault("supply", "no %s pin in the LEF" % net)
        continue
    if found["use"] != use:
        fault("supply", "%s has USE %s, not %s" % (net, found["use"], use))
    layers = {layer for layer, _ in found["shapes"]}
    if layers != SUPPLY_LAYERS:
        fault("supply", "%s has shapes on %s, not on %s" % (net, " ".join(sorted(layers)),
                                                           " ".join(sorted(SUPPLY_LAYERS))))
    for layer in sorted(SUPPLY_LAYERS):
        pin_shapes = [box for shape_layer, box in found["shapes"] if shape_layer == layer]
        strap_shapes = [box for strap_layer, box in straps[net] if strap_layer == layer]
        if not strap_shapes:
            fault("supply", "%s has no %s straps in the DEF" % (net, layer))
        elif not same_shapes(pin_shapes, strap_shapes):
            fault("supply", "%s on %s: the pin covers %.1f um2, the %d straps %.1f um2, together %.1f um2" % (
                net, layer, union_area(pin_shapes) / dbu ** 2, len(strap_shapes),
                union_area(strap_shapes) / dbu ** 2, union_area(pin_shapes + strap_shapes) / dbu ** 2))
    print("%s: %s, %s" % (net, use, ", ".join("%d straps on %s" % (
        sum(1 for strap_layer, _ in straps[net] if strap_layer == layer), layer) for layer in sorted(SUPPLY_LAYERS))))

# OBSTRUCTIONS
# Every layer from M1 to M7 must be blocked over the whole outline except
# openings at its pins, and every pin must stay open on its layer. No
# obstruction may reach past the outline either.
margin = round(ACCESS_MARGIN_UM * dbu)
pin_shapes = {}
for name, found in lef_pins.items():
    for layer, box in found["shapes"]:
        pin_shapes.setdefault(layer, []).append((name, box))
outside = {layer: box for layer, boxes in obstructions.items() for box in boxes if clip(box, outline) != box}
if outside:
    box = next(iter(outside.values()))
    fault("obstructions", "obstructions on %s reach past the outline, as (%.3f, %.3f) (%.3f, %.3f)"
          % (" ".join(sorted(outside)), *(value / dbu for value in box)))
for layer in BLOCKED_LAYERS:
    blocked = [clip(box, outline) for box in obstructions.get(layer, [])]
    blocked = [box for box in blocked if box[0] < box[2] and box[1] < box[3]]
    openings = [clip((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), outline)
                for _, box in pin_shapes.get(layer, [])]
    xs = sorted({x for box in blocked + openings + [outline] for x in (box[0], box[2])})
    ys = sorted({y for box in blocked + openings + [outline] for y in (box[1], box[3])})
    mask = grid_mask(blocked + openings, xs, ys)
    widths = numpy.diff(numpy.array(xs, dtype=numpy.int64))
    heights = numpy.diff(numpy.array(ys, dtype=numpy.int64))
    open_area = float(((~mask) * numpy.outer(widths, heights)).sum()) / dbu ** 2
    if open_area > 0:
        column, row = numpy.argwhere(~mask)[0]
        fault("obstructions", "%s leaves %.3f um2 open away from the pins, first at (%.3f, %.3f)"
              % (layer, open_area, xs[column] / dbu, ys[row] / dbu))
    print("%s: %d obstructions, %d pin openings, %.3f um2 open away from the pins"
          % (layer, len(blocked), len(openings), open_area))
for layer in sorted(pin_shapes):
    covered = sorted({name for name, box in pin_shapes[layer]
                      if any(overlap(box, obstruction) for obstruction in obstructions.get(layer, []))})
    if covered:
        fault("obstructions", "%d pins on %s lie under an obstruction of their own layer, as %s"
              % (len(covered), layer, " ".join(covered[:3])))

# ARRAY EDGE
# The interface specification lists the array ports. Column i of the array
# takes bits 32i to 32i+31 of the A, B and sum buses in its sixteenth of the
# south edge, column 0 at the west end, and the other array pins go with
# column 0.
ports = re.findall(r"^``(array_\w+)``\s+(in|out)\s+(\d+)\s", interface_text, re.M)
if not ports:
    fail("%s lists no array ports" % interface_path)
widths_by_port = {name: int(bits) for name, _, bits in ports}
if "array_sum_data" not in widths_by_port or widths_by_port["array_sum_data"] % 32:
    fail("%s gives no whole FP32 columns for array_sum_data" % interface_path)
columns = widths_by_port["array_sum_data"] // 32
expected_edge = set()
for name, bits in widths_by_port.items():
    expected_edge |= {name} if bits == 1 else {"%s[%d]" % (name, bit) for bit in range(bits)}

edge = []
for name, found in lef_pins.items():
    if name in SUPPLY_USES:
        continue
    boxes = [box for _, box in found["shapes"]]
    if any(box[1] == 0 for box in boxes):
        edge.append((sum(box[0] + box[2] for box in boxes) / 2.0 / len(boxes) / dbu, name))
edge.sort()
edge_names = [name for _, name in edge]
for name in sorted(expected_edge - set(edge_names)):
    fault("pin_order", "%s is not on the south edge" % name)
for name in sorted(set(edge_names) - expected_edge):
    fault("pin_order", "%s is on the south edge and is no array port" % name)

order = []
for number, line in enumerate(order_lines, 1):
    fields = line.split()
    if not fields or line.startswith("#"):
        continue
    if len(fields) != 2 or not re.fullmatch(r"-?\d+\.\d+", fields[1]):
        fail("%s line %d: unparsed: %s" % (order_path, number, line))
    order.append((fields[0], float(fields[1])))
if [name for name, _ in order] != edge_names:
    first = next((index for index, (name, _) in enumerate(order)
                  if index >= len(edge_names) or edge_names[index] != name), min(len(order), len(edge_names)))
    fault("pin_order", "the pin order file and the LEF part at position %d of %d and %d: %s against %s" % (
        first, len(order), len(edge_names), order[first][0] if first < len(order) else "end",
        edge_names[first] if first < len(edge_names) else "end"))
else:
    moved = [(name, x, lef_x) for (name, x), (lef_x, _) in zip(order, edge)
             if abs(x - lef_x) > ORDER_PRECISION_UM]
    for name, x, lef_x in moved[:5]:
        fault("pin_order", "%s at %.3f um in the pin order file and %.3f um in the LEF" % (name, x, lef_x))

column_width = width / dbu / columns
last_column = 0
for x, name in edge:
    bit = re.fullmatch(r"array_(?:a|b|sum)_data\[(\d+)\]", name)
    column = int(bit.group(1)) // 32 if bit else 0
    if column < last_column:
        fault("pin_order", "%s of column %d lies east of a pin of column %d" % (name, column, last_column))
    last_column = column
    if not column * column_width <= x <= (column + 1) * column_width:
        fault("pin_order", "%s of column %d at %.3f um is outside %.3f to %.3f um"
              % (name, column, x, column * column_width, (column + 1) * column_width))
print("south edge: %d pins in %d columns of %.3f um, pin order file %d lines" % (
    len(edge), columns, column_width, len(order)))

# VERDICT
for item in ("outline", "pins", "supply", "obstructions", "pin_order"):
    count = failures.count(item)
    print("CHECK views_lef_%s %d 0 %s" % (item, count, "PASS" if count == 0 else "FAIL"))
sys.exit(1 if failures else 0)
