#!/usr/bin/env python3
import re
import sys


def fail(message):
    print("grades: %s" % message)
    print("CHECK grades none 0 FAIL")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: grades.py LEF_A PIN_ORDER_A LEF_B PIN_ORDER_B")
lef_paths = sys.argv[1], sys.argv[3]
order_paths = sys.argv[2], sys.argv[4]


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


first, second = (read_lef(path) for path in lef_paths)
faults = []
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
print("footprint %s by %s um, %d pins, %d in the pin order" % (first["SIZE"][0], first["SIZE"][2], len(first["pins"]),
                                                              len(first_order)))
print("CHECK grades %d 0 %s" % (len(faults), "PASS" if not faults else "FAIL"))
sys.exit(1 if faults else 0)
