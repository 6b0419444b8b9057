#!/usr/bin/env python3
import re
import sys


def fail(message):
    print("grades: %s" % message)
    print("CHECK grades none 0 FAIL")
    sys.exit(1)


arguments = sys.argv[1:]
derivative = "--derivative" in arguments
if derivative:
    arguments.remove("--derivative")
if len(arguments) != 4:
    fail("usage: grades.py [--derivative] LEF_A PIN_ORDER_A LEF_B PIN_ORDER_B")
lef_paths = arguments[0], arguments[2]
order_paths = arguments[1], arguments[3]


# LEF
# The footprint and every pin with its direction, use and port shapes. The
# obstructions follow each grade's own routing and are not compared.
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        fail("%s holds no macro" % path)
    name, body = macro.groups()
    view = {"name": name}
    for key in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
        match = re.search(r"^  %s (.*?) ;" % key, body, re.M)
        view[key] = match.group(1).split() if match else None
    if view["SIZE"] is None:
        fail("%s gives no SIZE" % path)
    if len(view["SIZE"]) != 3 or view["SIZE"][1] != "BY":
        fail("%s: unparsed SIZE '%s'" % (path, " ".join(view["SIZE"])))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            fail("%s: pin %s has no shape" % (path, pin))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                     sorted(shapes))
    if not pins:
        fail("%s holds no pin" % path)
    view["pins"] = pins
    return view


# PIN ORDER
# Lines of pin and position along its edge, the generator's comment left out.
def read_order(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    entries = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            fail("%s: unparsed line '%s'" % (path, line))
        entries.append((words[0], words[1]))
    if not entries:
        fail("%s lists no pin" % path)
    return entries


# DERIVATIVE
# A derivative keeps the reference's width and every pin on its edge. The
# north and south pins keep their x, width and layer, so they still meet the
# neighbours' pins. The west and east edges follow the die's height, so their
# pins keep only their layer and their order from south to north. The supply
# straps also follow the height and are compared by layer.
def edge_of(view, shapes):
    width, height = float(view["SIZE"][0]), float(view["SIZE"][2])
    if min(rect[1] for _, rect in shapes) <= 0:
        return "south"
    if max(rect[3] for _, rect in shapes) >= height:
        return "north"
    if min(rect[0] for _, rect in shapes) <= 0:
        return "west"
    if max(rect[2] for _, rect in shapes) >= width:
        return "east"
    return "inside"


def edge_order(view, edge):
    pins = []
    for pin, (_, use, shapes) in view["pins"].items():
        if use not in ("POWER", "GROUND") and edge_of(view, shapes) == edge:
            pins.append((min(rect[1] + rect[3] for _, rect in shapes) / 2, pin))
    return [pin for _, pin in sorted(pins)]


def derivative_faults(first, second):
    faults = []
    for key in ("name", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
        if first[key] != second[key]:
            faults.append("%s differs: %s against %s" % (key, first[key], second[key]))
    if float(first["SIZE"][0]) != float(second["SIZE"][0]):
        faults.append("SIZE width differs: %s against %s" % (first["SIZE"][0], second["SIZE"][0]))
    common = set()
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in second["pins"]:
            faults.append("pin %s only in %s" % (pin, lef_paths[0]))
            continue
        if pin not in first["pins"]:
            faults.append("pin %s only in %s" % (pin, lef_paths[1]))
            continue
        direction, use, shapes = first["pins"][pin]
        other_direction, other_use, other_shapes = second["pins"][pin]
        layers = sorted({layer for layer, _ in shapes})
        other_layers = sorted({layer for layer, _ in other_shapes})
        if (direction, use) != (other_direction, other_use):
            faults.append("pin %s differs in direction or use" % pin)
            continue
        if layers != other_layers:
            faults.append("pin %s on %s against %s" % (pin, " ".join(layers), " ".join(other_layers)))
            continue
        if use in ("POWER", "GROUND"):
            continue
        edge, other_edge = edge_of(first, shapes), edge_of(second, other_shapes)
        if edge != other_edge or edge == "inside":
            faults.append("pin %s on the %s edge against the %s" % (pin, edge, other_edge))
        elif edge in ("north", "south"):
            spans = sorted((layer, rect[0], rect[2]) for layer, rect in shapes)
            if spans != sorted((layer, rect[0], rect[2]) for layer, rect in other_shapes):
                faults.append("pin %s moved on the %s edge" % (pin, edge))
        else:
            common.add(pin)
    for edge in ("west", "east"):
        orders = [[pin for pin in edge_order(view, edge) if pin in common] for view in (first, second)]
        for index, (a, b) in enumerate(zip(*orders)):
            if a != b:
                faults.append("%s edge order differs at pin %d from the south: %s against %s" % (edge, index + 1, a, b))
                break
    return faults


first, second = (read_lef(path) for path in lef_paths)
faults = []
if derivative:
    faults = derivative_faults(first, second)
else:
    for key in ("name", "CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
        if first[key] != second[key]:
            faults.append("%s differs: %s against %s" % (key, first[key], second[key]))
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in second["pins"]:
            faults.append("pin %s only in %s" % (pin, lef_paths[0]))
        elif pin not in first["pins"]:
            faults.append("pin %s only in %s" % (pin, lef_paths[1]))
        elif first["pins"][pin] != second["pins"][pin]:
            faults.append("pin %s differs in direction, use or shapes" % pin)

first_order, second_order = (read_order(path) for path in order_paths)
if first_order != second_order:
    for index, (a, b) in enumerate(zip(first_order, second_order)):
        if a != b:
            faults.append("pin order differs at entry %d: %s %s against %s %s" % (index + 1, *a, *b))
            break
    else:
        faults.append("pin order lists %d pins against %d" % (len(first_order), len(second_order)))

for message in faults[:20]:
    print("grades: %s" % message)
print("footprint %s by %s um against %s by %s um%s, %d pins, %d in the pin order"
      % (first["SIZE"][0], first["SIZE"][2], second["SIZE"][0], second["SIZE"][2],
         " as a derivative" if derivative else "", len(first["pins"]), len(first_order)))
print("CHECK grades %d 0 %s" % (len(faults), "PASS" if not faults else "FAIL"))
sys.exit(1 if faults else 0)
