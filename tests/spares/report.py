#!/usr/bin/env python3
import csv
import math
import os
import re
import sys

PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(c\d+)_(?:([a-z0-9]+)_\d+|(tielo|tiehi))$")
RECORD_HEADER = ["cluster", "instance", "kind", "master", "x_um", "y_um", "orient", "target_x_um", "target_y_um"]
LEF = "platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef"
FLAVOURS = ["R", "L", "SL"]
GROUPS = [
    ("op queue", re.compile(r"u_op_queue\.")),
    ("rename", re.compile(r"u_rename\.")),
    ("sequencer", re.compile(r"u_sequencer\.")),
    ("lane valids", re.compile(r"g_lane\[\d+\]\.u_lane\..*valid")),
]
REACH = 20.0      # um from a control register's centre
MIN_FLOPS = 1
MIN_GATES = 4
SHOWN = 20        # lines of a list of failures
# The record gives the database's names of orientations (MX), the DEF its own (FS).
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(str(error))


# SETTINGS
# Kind -> master and tie net of its inputs, from the spare_cluster block.
def read_settings(path):
    lines = read_lines(path)
    kinds = {}
    inside = False
    for line in lines:
        fields = line.split()
        if line.startswith("set spare_cluster {"):
            inside = True
        elif inside and line.strip() == "}":
            inside = False
        elif inside and fields:
            if len(fields) != 4 or not fields[2].isdigit() or fields[3] not in ("lo", "hi"):
                raise InputError("%s: unparsed spare_cluster line '%s'" % (path, line.strip()))
            kinds[fields[0]] = {"master": fields[1], "tie": fields[3]}
        elif len(fields) == 3 and fields[:2] in (["set", "spare_tie_lo"], ["set", "spare_tie_hi"]):
            kinds["tie" + fields[1][-2:]] = {"master": fields[2], "tie": None}
    if inside or not kinds:
        raise InputError("%s: no complete spare_cluster block" % path)
    for tie in ("tielo", "tiehi"):
        if tie not in kinds:
            raise InputError("%s: no spare_%s master" % (path, tie.replace("tie", "tie_")))
    return kinds


# CELL LEFS
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                macro = masters.setdefault(fields[1], {"size": None, "pins": {}})
            elif macro is None:
                continue
            elif fields[0] == "SIZE" and pin is None:
                match = re.fullmatch(r"SIZE\s+(\d+\.?\d*)\s+BY\s+(\d+\.?\d*)\s*;", line.strip())
                if not match:
                    raise InputError("%s: unparsed line '%s'" % (path, line.strip()))
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif fields[0] == "PIN" and len(fields) == 2:
                pin = macro["pins"].setdefault(fields[1], {"direction": None, "use": None})
            elif fields[0] in ("DIRECTION", "USE") and pin is not None:
                pin[fields[0].lower()] = fields[1]
            elif fields[0] == "END" and len(fields) == 2:
                if pin is not None and macro["pins"].get(fields[1]) is pin:
                    pin = None
                elif pin is None and fields[1] in masters and masters[fields[1]] is macro:
                    macro = None
    return masters


# DEF
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}}
    section = None
    declared = 0
    statement = []
    net = None
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = "%s:%d" % (path, number)
            if section is None:
                fields = text.split()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(fields[3])
                elif text.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(design["die"]) != 4:
                        raise InputError("%s: unparsed DIEAREA '%s'" % (where, text))
                elif text.startswith("ROW "):
                    if len(fields) < 12 or fields[6] != "DO" or fields[8] != "BY":
                        raise InputError("%s: unparsed row '%s'" % (where, text))
                    design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                    section = fields[0]
                    declared = int(fields[1])
                continue

            if text == "END " + section:
                found = len(design["components" if section == "COMPONENTS" else "nets"])
                if statement or net is not None or found != declared:
                    raise InputError("%s: %s declares %d entries and holds %d" % (where, section, declared, found))
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", whole)
                if not match:
                    raise InputError("%s: unparsed component '%s'" % (where, whole))
                place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
                component = {"master": match.group(2), "status": "UNPLACED", "x": None, "y": None, "orient": None}
                if place:
                    component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                     orient=place.group(4))
                design["components"][match.group(1)] = component
                continue

            # A net's connections come before its first '+'. The routing after it is skipped.
            if net is None:
                match = re.match(r"-\s+(\S+)(.*)$", text)
                if not match:
                    raise InputError("%s: unparsed net '%s'" % (where, text))
                net = match.group(1)
                design["nets"][net] = []
                connecting = True
                text = match.group(2)
            if connecting:
                part = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
                connecting = len(part) == 1
                pins = part[0].rstrip(";") if connecting else part[0]
                for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
                    design["nets"][net].append((found.group(1), found.group(2)))
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", pins).strip():
                    raise InputError("%s: unparsed connection in net %s '%s'" % (where, net, text))
            if text.endswith(";"):
                net = None
    if section is not None:
        raise InputError("%s: %s has no END" % (path, section))
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise InputError("%s: no UNITS, DIEAREA or ROW before the COMPONENTS" % path)
    if not design["components"]:
        raise InputError("%s: no COMPONENTS" % path)
    if not design["nets"]:
        raise InputError("%s: no NETS" % path)
    return design


# INSERTION RECORD
def read_record(path):
    lines = read_lines(path)
    if not lines or next(csv.reader(lines[:1])) != RECORD_HEADER:
        raise InputError("%s: no header line '%s'" % (path, ",".join(RECORD_HEADER)))
    spares = {}
    for number, fields in enumerate(csv.reader(lines[1:]), 2):
        where = "%s:%d" % (path, number)
        match = SPARE_NAME.match(fields[1]) if len(fields) == len(RECORD_HEADER) else None
        if not match:
            raise InputError("%s: unreadable line '%s'" % (where, ",".join(fields)))
        try:
            cluster = int(fields[0])
            x, y, target_x, target_y = (float(fields[index]) for index in (4, 5, 7, 8))
        except ValueError:
            raise InputError("%s: unreadable line '%s'" % (where, ",".join(fields)))
        if fields[1] in spares:
            raise InputError("%s: %s is recorded twice" % (where, fields[1]))
        spares[fields[1]] = {"cluster": cluster, "tag": match.group(1), "kind": fields[2], "master": fields[3],
                             "x": x, "y": y, "orient": ORIENTS.get(fields[6], fields[6]),
                             "target": (target_x, target_y), "name_kind": match.group(2) or match.group(3)}
    if not spares:
        raise InputError("%s: the record lists no spare" % path)
    return spares


USED_HEADER = ["spare", "kind", "gate", "x_um", "y_um"]


def read_used(path):
    lines = read_lines(path)
    if not lines or next(csv.reader(lines[:1])) != USED_HEADER:
        raise InputError("%s: no header line '%s'" % (path, ",".join(USED_HEADER)))
    used = {}
    for number, fields in enumerate(csv.reader(lines[1:]), 2):
        if len(fields) != len(USED_HEADER) or not SPARE_NAME.match(fields[0]):
            raise InputError("%s:%d: unreadable line '%s'" % (path, number, ",".join(fields)))
        used[fields[0]] = {"master_kind": fields[1], "gate": fields[2]}
    return used


# CHECKS
def check_spares(design, record, kinds, masters, used):
    errors = []
    units = design["units"]
    components = design["components"]
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net

    def has_clock(net):
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                return True
            if instance.startswith(PREFIX) or instance not in components:
                continue
            info = masters.get(components[instance]["master"], {"pins": {}})["pins"].get(pin)
            if info and (info["direction"] == "OUTPUT" or info["use"] == "CLOCK"):
                return True
        return False

    # Record against the DEF
    for name, spare in sorted(record.items()):
        if spare["kind"] != spare["name_kind"] or spare["tag"] != "c%02d" % spare["cluster"]:
            errors.append("%s: recorded as kind %s of cluster %d" % (name, spare["kind"], spare["cluster"]))
        if spare["kind"] not in kinds:
            errors.append("%s: kind %s is not in the settings" % (name, spare["kind"]))
            continue
        if spare["master"] != kinds[spare["kind"]]["master"]:
            errors.append("%s: recorded as %s, the settings give %s"
                          % (name, spare["master"], kinds[spare["kind"]]["master"]))
        component = components.get(name)
        if component is None:
            errors.append("%s: in the record, not in the DEF" % name)
            continue
        if component["master"] != spare["master"]:
            errors.append("%s: %s in the DEF, %s in the record" % (name, component["master"], spare["master"]))
        if component["status"] != "FIXED":
            errors.append("%s: %s in the DEF, not FIXED" % (name, component["status"]))
        if component["x"] is None or abs(component["x"] / units - spare["x"]) > 0.0005 \
                or abs(component["y"] / units - spare["y"]) > 0.0005 or component["orient"] != spare["orient"]:
            where = "unplaced" if component["x"] is None else "(%.3f, %.3f) %s" % (
                component["x"] / units, component["y"] / units, component["orient"])
            errors.append("%s: moved, %s in the DEF, (%.3f, %.3f) %s in the record"
                          % (name, where, spare["x"], spare["y"], spare["orient"]))
    for name in sorted(components):
        if name.startswith(PREFIX) and name not in record:
            errors.append("%s: in the DEF, not in the record" % name)

    # Spares that a metal-only change took: each drives a net, and only its
    # own cluster's tie net among the spares' nets.
    for name in sorted(used):
        if name not in record:
            errors.append("%s: used by the metal ECO, not in the record" % name)
            continue
        if not components.get(name, {"master": ""})["master"].startswith(used[name]["master_kind"] + "_"):
            errors.append("%s: used as %s, is %s" % (name, used[name]["master_kind"],
                                                     components.get(name, {"master": "nothing"})["master"]))
        master = masters.get(components.get(name, {"master": ""})["master"])
        for pin, info in sorted((master or {"pins": {}})["pins"].items()):
            net = pin_net.get((name, pin))
            if info["direction"] == "OUTPUT" and (net is None or net.startswith(PREFIX)):
                errors.append("%s: used by the metal ECO, output %s drives %s" % (name, pin, net or "no net"))

    # Connections
    pins_checked = 0
    for name, spare in sorted(record.items()):
        if name not in components or spare["kind"] not in kinds or name in used:
            continue
        master = masters.get(components[name]["master"])
        if master is None:
            errors.append("%s: master %s is in none of the cell LEFs" % (name, components[name]["master"]))
            continue
        tie = kinds[spare["kind"]]["tie"]
        for pin, info in sorted(master["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            pins_checked += 1
            net = pin_net.get((name, pin))
            if spare["kind"] in ("tielo", "tiehi"):
                expected = "%s%s_%s" % (PREFIX, spare["tag"], spare["kind"][3:])
                if net != expected:
                    errors.append("%s: pin %s is on %s, not %s" % (name, pin, net or "no net", expected))
            elif info["direction"] == "OUTPUT":
                if net is not None:
                    errors.append("%s: output %s drives %s" % (name, pin, net))
            elif info["use"] == "CLOCK":
                if net is None:
                    errors.append("%s: clock pin %s is on no net" % (name, pin))
                elif net.startswith(PREFIX) or not has_clock(net):
                    errors.append("%s: clock pin %s is on %s, which has no clock driver or load" % (name, pin, net))
            else:
                expected = "%s%s_%s" % (PREFIX, spare["tag"], tie)
                if net != expected:
                    errors.append("%s: pin %s is on %s, not %s" % (name, pin, net or "no net", expected))

    # Tie nets
    for tag in sorted({spare["tag"] for spare in record.values()}):
        for tie in ("lo", "hi"):
            net = "%s%s_%s" % (PREFIX, tag, tie)
            if net not in design["nets"]:
                errors.append("%s: no such net in the DEF" % net)
                continue
            for instance, pin in design["nets"][net]:
                if not instance.startswith("%s%s_" % (PREFIX, tag)):
                    errors.append("%s: also reaches %s %s" % (net, instance, pin))
    return errors, pins_checked


# GEOMETRY
def centre(name, component, masters, units):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise InputError("no SIZE for %s (%s) in the cell LEFs" % (component["master"], name))
    if component["x"] is None:
        raise InputError("%s is not placed" % name)
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def group_of(name):
    plain = name.replace("\\", "")
    for group, pattern in GROUPS:
        if pattern.match(plain):
            return group
    return None


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def report(def_path, record_path, settings_path, used_path):
    lines = []
    if not os.environ.get("FLOW_HOME"):
        raise InputError("FLOW_HOME is not set, so the cell LEFs cannot be found")
    lef_paths = [os.path.join(os.environ["FLOW_HOME"], LEF % flavour) for flavour in FLAVOURS]
    kinds = read_settings(settings_path)
    masters = read_lefs(lef_paths)
    record = read_record(record_path)
    used = read_used(used_path) if used_path else {}
    design = read_def(def_path)
    units = design["units"]
    components = design["components"]
    kind_names = list(kinds)
    gate_kinds = [kind for kind in kind_names if kind not in ("sdfh", "tielo", "tiehi")]

    errors, pins_checked = check_spares(design, record, kinds, masters, used)

    # Spares in the DEF that are left
    spares = {kind: [] for kind in kind_names}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match and (match.group(2) or match.group(3)) in spares and name not in used:
            x, y = centre(name, component, masters, units)
            spares[match.group(2) or match.group(3)].append((x, y, name))
    missing = [kind for kind in kind_names if not spares[kind]]
    if missing:
        raise InputError("%s: no spare of kind %s, %d mismatches against the record"
                         % (def_path, ", ".join(missing), len(errors)))

    # Control registers
    registers = []
    for name, component in components.items():
        group = group_of(name)
        if group and component["master"].startswith("SDFH") and not name.startswith(PREFIX):
            registers.append((group, name.replace("\\", ""), centre(name, component, masters, units)))
    if not registers:
        raise InputError("%s: no control register (SDFH* in %s)" % (def_path, ", ".join(g for g, _ in GROUPS)))

    # Nearest spares
    figures = []
    for group, name, (x, y) in registers:
        nearest = {}
        flops = gates = 0
        for kind in kind_names:
            distances = [math.hypot(x - spare_x, y - spare_y) for spare_x, spare_y, _ in spares[kind]]
            nearest[kind] = min(distances)
            close = sum(1 for distance in distances if distance <= REACH)
            if kind == "sdfh":
                flops += close
            elif kind in gate_kinds:
                gates += close
        figures.append({"group": group, "name": name, "nearest": nearest, "flops": flops, "gates": gates})
    failing = [entry for entry in figures if entry["flops"] < MIN_FLOPS or entry["gates"] < MIN_GATES]

    # CLUSTERS
    row_ys = sorted({row[1] for row in design["rows"]})
    clusters = {}
    for name, spare in record.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    lines.append("spare cells of %s, insertion record %s" % (def_path, record_path))
    lines.append("")
    lines.append("CLUSTERS")
    rows = [["cluster", "x_um", "y_um", "row"] + kind_names + ["target_x", "target_y"]]
    total_area = 0.0
    for number in sorted(clusters):
        boxes = []
        for name in clusters[number]:
            if name not in components:
                continue
            x, y = centre(name, components[name], masters, units)
            width, height = masters[components[name]["master"]]["size"]
            boxes.append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
            total_area += width * height
        counts = [sum(1 for name in clusters[number] if name in components and record[name]["kind"] == kind)
                  for kind in kind_names]
        target = record[clusters[number][0]]["target"]
        if boxes:
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            bottom = round(y0 * units)
            row = str(row_ys.index(bottom)) if bottom in row_ys else "off"
            place = ["%.2f" % ((x0 + x1) / 2), "%.2f" % ((y0 + y1) / 2), row]
        else:
            place = ["-", "-", "-"]
        rows.append(["%d" % number] + place + ["%d" % count for count in counts]
                    + ["%.2f" % target[0], "%.2f" % target[1]])
    lines.extend(table(rows))

    # TOTALS
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    pitch = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0
    y0, y1 = row_ys[0], row_ys[-1] + pitch
    core_area = (x1 - x0) * (y1 - y0) / units / units
    lines.append("")
    lines.append("TOTALS")
    used_counts = [sum(1 for name in used if name in record and record[name]["kind"] == kind) for kind in kind_names]
    lines.extend(table([["kind"] + kind_names + ["all"],
                        ["cells"] + ["%d" % (len(spares[kind]) + count) for kind, count in zip(kind_names, used_counts)]
                        + ["%d" % (sum(len(found) for found in spares.values()) + sum(used_counts))],
                        ["used"] + ["%d" % count for count in used_counts] + ["%d" % sum(used_counts)],
                        ["left"] + ["%d" % len(spares[kind]) for kind in kind_names]
                        + ["%d" % sum(len(found) for found in spares.values())]]))
    die = design["die"]
    lines.append("clusters %d, spare cell area %.1f um2, %.2f%% of the core" % (
        len(clusters), total_area, 100 * total_area / core_area))
    lines.append("core %.2f x %.2f um (%.0f um2) from the rows, die %.2f x %.2f um" % (
        (x1 - x0) / units, (y1 - y0) / units, core_area, (die[2] - die[0]) / units, (die[3] - die[1]) / units))

    # USED
    if used_path:
        lines.append("")
        lines.append("USED BY THE METAL ECO (%s)" % used_path)
        rows = [["spare", "kind", "gate", "x_um", "y_um"]]
        for name in sorted(used):
            if name in components:
                x, y = centre(name, components[name], masters, units)
                rows.append([name, record.get(name, {"kind": "?"})["kind"], used[name]["gate"], "%.2f" % x, "%.2f" % y])
        lines.extend(table(rows))

    # CONTROL REGISTERS
    lines.append("")
    lines.append("CONTROL REGISTERS")
    lines.append("Nearest spare of each kind that is left, worst register of the group, in um between cell centres, "
                 "and the fewest spare")
    lines.append("flops and gates within %.0f um. Every register needs %d flop and %d gates within %.0f um."
                 % (REACH, MIN_FLOPS, MIN_GATES, REACH))
    group_names = [group for group, _ in GROUPS]
    rows = [["figure"] + group_names + ["worst", "register"]]
    rows.append(["registers"] + ["%d" % sum(1 for entry in figures if entry["group"] == group)
                                 for group in group_names] + ["%d" % len(figures), ""])
    for kind in kind_names:
        cells = []
        for group in group_names:
            values = [entry["nearest"][kind] for entry in figures if entry["group"] == group]
            cells.append("%.2f" % max(values) if values else "-")
        worst = max(figures, key=lambda entry: entry["nearest"][kind])
        rows.append(["nearest " + kind] + cells + ["%.2f" % worst["nearest"][kind], worst["name"]])
    for label, key in (("flops within", "flops"), ("gates within", "gates")):
        cells = []
        for group in group_names:
            values = [entry[key] for entry in figures if entry["group"] == group]
            cells.append("%d" % min(values) if values else "-")
        fewest = min(figures, key=lambda entry: entry[key])
        rows.append(["%s %.0f um" % (label, REACH)] + cells + ["%d" % fewest[key], fewest["name"]])
    lines.extend(table(rows))

    # RESULT
    lines.append("")
    lines.append("CHECKS")
    lines.append("%d spares of the record against the DEF and %d spare pins checked, %d mismatched"
                 % (len(record), pins_checked, len(errors)))
    lines.extend("  " + error for error in errors[:SHOWN])
    if len(errors) > SHOWN:
        lines.append("  and %d more" % (len(errors) - SHOWN))
    lines.append("%d of %d control registers short of %d flop and %d gates within %.0f um"
                 % (len(failing), len(figures), MIN_FLOPS, MIN_GATES, REACH))
    for entry in failing[:SHOWN]:
        lines.append("  %s (%s): %d flops, %d gates" % (entry["name"], entry["group"], entry["flops"],
                                                        entry["gates"]))
    if len(failing) > SHOWN:
        lines.append("  and %d more" % (len(failing) - SHOWN))
    if errors or failing:
        lines.append("spare report: FAIL")
    else:
        lines.append("spare report: PASS")

    # Every control register, for the table beside the report
    register_rows = [["register", "group"] + ["nearest_%s_um" % kind for kind in kind_names]
                     + ["flops_within_%.0f_um" % REACH, "gates_within_%.0f_um" % REACH]]
    for entry in sorted(figures, key=lambda entry: entry["name"]):
        register_rows.append([entry["name"], entry["group"]] + ["%.2f" % entry["nearest"][kind] for kind in kind_names]
                             + ["%d" % entry["flops"], "%d" % entry["gates"]])
    return lines, not errors and not failing, register_rows


if len(sys.argv) not in (5, 6):
    sys.exit("usage: report.py LAYOUT.def spares.csv settings.tcl REPORT [spares_used.csv]")
def_path, record_path, settings_path, report_path = sys.argv[1:5]
used_path = sys.argv[5] if len(sys.argv) == 6 else None
registers_path = os.path.splitext(report_path)[0] + "_registers.csv"
try:
    lines, passed, register_rows = report(def_path, record_path, settings_path, used_path)
except (InputError, ValueError) as error:
    lines, passed, register_rows = ["spare report: FAIL, %s" % error], False, []
os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
if register_rows:
    lines.insert(-1, "each control register's figures: %s" % registers_path)
    with open(registers_path, "w", newline="") as handle:
        csv.writer(handle).writerows(register_rows)
elif os.path.exists(registers_path):
    os.remove(registers_path)
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
