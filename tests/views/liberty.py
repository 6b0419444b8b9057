#!/usr/bin/env python3
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib

# The model's arcs are the flat paths of the same corner seen at the pins.
# The model takes a port's driver delay on its pin capacitance alone and
# the driver's slew only at the first cell, which moves an input's slack
# by about 1 ps on this block.
TOLERANCE_PS = 2.0

GROUPS = [("cache_", "cache"), ("array_", "array"), ("op_", "op"), ("rst_", "reset"), ("scan_", "scan")]
MODE = "func"
SESSION_TIMEOUT_S = 1800


def fail(message):
    print("liberty: %s" % message)
    print("CHECK views_liberty none %.0f FAIL" % TOLERANCE_PS)
    sys.exit(1)


if len(sys.argv) != 2 or sys.argv[1] not in ("SS", "FF"):
    fail("usage: liberty.py SS|FF")
corner = sys.argv[1]
design = os.environ.get("DESIGN", "trf")
views_dir = os.environ.get("VIEWS_DIR", "build/%s/views" % design)
final_dir = os.environ.get("VIEWS_FINAL", "build/%s/final" % design)
work = os.environ.get("VIEWS_WORK", "build/%s/checks/views/liberty" % design)
limits_path = os.environ.get("VIEWS_LIMITS", "signoff/%s.limits.toml" % design)
interface_path = os.environ.get("VIEWS_INTERFACE", "doc/interface.rst")
pnr = shlex.split(os.environ.get("PNR", "openroad -no_init -no_splash -exit"))
work = os.path.join(work, corner)
os.makedirs(work, exist_ok=True)

# LIMITS
# For every key the first port entry of the mode that matches a port binds,
# as the sign-off command reads them.
try:
    limits = tomllib.load(open(limits_path, "rb"))
    interface_text = open(interface_path).read()
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(str(error))
clocks = [clock for clock in limits.get("timing", {}).get("clock", []) if MODE in clock.get("modes", [MODE])]
entries = [entry for entry in limits.get("timing", {}).get("port", []) if MODE in entry.get("modes", [MODE])]
if not clocks or not entries:
    fail("%s has no clock or port entries for the %s mode" % (limits_path, MODE))
clock = clocks[0]


def binding(port, key):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry[key]
    fail("no port entry of %s gives %s for %s" % (limits_path, key, port))


# PORTS
# The top takes its ports from the interface specification, so a port that
# the model lacks stops the link.
ports = re.findall(r"^``(\w+)``\s+(in|out)\s+(\d+)\s", interface_text, re.M)
if not ports:
    fail("%s lists no ports" % interface_path)
lines = ["module %s_top (%s);" % (design, ", ".join(name for name, _, _ in ports))]
for name, direction, width in ports:
    bits = "" if width == "1" else "[%d:0] " % (int(width) - 1)
    lines.append("  %s %s%s;" % ("input" if direction == "in" else "output", bits, name))
lines.append("  %s block (%s);" % (design, ", ".join(".%s(%s)" % (name, name) for name, _, _ in ports)))
lines.append("endmodule")
top_path = os.path.join(work, "top.v")
open(top_path, "w").write("\n".join(lines) + "\n")

tcl = [
    "set clock_name %s" % clock["name"],
    "set clock_period %.1f" % (1000 * clock["period_ns"]),
    "set clock_hold_uncertainty %.1f" % (1000 * clock["uncertainty_ns"][0]),
    "set clock_setup_uncertainty %.1f" % (1000 * clock["uncertainty_ns"][1]),
    "set port_groups {%s}" % " ".join("%s %s" % pair for pair in GROUPS),
    "set port_budgets {",
]
budgets = {}
for name, _, _ in ports:
    budgets[name] = [1000 * binding(name, "input_ns")[0], 1000 * binding(name, "input_ns")[1],
                     1000 * binding(name, "output_ns")[0], 1000 * binding(name, "output_ns")[1],
                     binding(name, "driver"), binding(name, "load_ff")]
    tcl.append("  %s {%s}" % (name, " ".join(str(value) for value in budgets[name])))
tcl.append("}")
budgets_path = os.path.join(work, "budgets.tcl")
open(budgets_path, "w").write("\n".join(tcl) + "\n")
summary = []
for prefix, group in GROUPS:
    name = next((name for name in budgets if name.startswith(prefix)), None)
    if name is None:
        fail("no port of %s is in the %s group" % (interface_path, group))
    summary.append("%s %.0f and %.0f ps, %s, %s fF" % (group, budgets[name][1], budgets[name][3], *budgets[name][4:]))
print("budgets in and out, driver, load: " + "; ".join(summary))


# SESSIONS
def session(side, extra):
    environment = dict(os.environ, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_DIR=views_dir,
                       VIEWS_FINAL=final_dir, VIEWS_BUDGETS=budgets_path, **extra)
    log = os.path.join(work, side + ".log")
    try:
        with open(log, "w") as out:
            code = subprocess.run(pnr + ["tests/views/liberty.tcl"], env=environment, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail("the %s session ran past %d s (%s)" % (side, SESSION_TIMEOUT_S, log))
    except OSError as error:
        fail("the %s session could not start: %s" % (side, error))
    text = open(log).read()
    if code != 0 or "DONE %s %s" % (side, corner) not in text:
        tail = [line for line in text.split("\n") if line.strip()][-5:]
        fail("the %s session ended with %d (%s):\n  %s" % (side, code, log, "\n  ".join(tail)))
    rows = {}
    for match in re.finditer(r"^SLACK (\w+) (\w+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        group, direction, count, setup, setup_at, hold, hold_at = match.groups()
        rows[(group, direction)] = {"setup": None if setup == "none" else float(setup), "setup_at": setup_at,
                                    "hold": None if hold == "none" else float(hold), "hold_at": hold_at,
                                    "ports": int(count)}
    if not rows or len(rows) != len(re.findall(r"^SLACK ", text, re.M)):
        fail("the %s session printed no slack or a line that could not be read (%s)" % (side, log))
    return text, rows


library = os.path.join(views_dir, "%s_%s.lib" % (design, corner))
if not os.path.isfile(library):
    fail("no %s" % library)
flat_text, flat = session("flat", {})
offset = re.search(r"^OFFSET (\S+) (-?[\d.]+) (-?[\d.]+)$", flat_text, re.M)
if not offset:
    fail("the flat session gave no clock arrival at the budgets' reference register")
print("%s: budgets count from %s, clock at %s to %s ps" % (corner, *offset.groups()))
_, model = session("model", {"VIEWS_TOP": top_path, "VIEWS_EARLY": offset.group(2), "VIEWS_LATE": offset.group(3)})

# COMPARISON
# A group that has paths in one view and none in the other fails.
print("%-6s %-6s %5s %10s %10s %7s %10s %10s %7s" % (
    "group", "dir", "ports", "setup flat", "model", "diff", "hold flat", "model", "diff"))
largest = 0.0
faults = []
for key in sorted(set(flat) | set(model)):
    if key not in flat or key not in model:
        faults.append("%s %s is in one view only" % key)
        continue
    row = ["%-6s %-6s %5d" % (*key, flat[key]["ports"])]
    for check in ("setup", "hold"):
        flat_slack, model_slack = flat[key][check], model[key][check]
        if flat_slack is None and model_slack is None:
            row.append("%10s %10s %7s" % ("none", "none", "-"))
            continue
        if flat_slack is None or model_slack is None:
            faults.append("%s %s %s: flat %s, model %s" % (*key, check, flat_slack, model_slack))
            row.append("%10s %10s %7s" % (flat_slack, model_slack, "-"))
            continue
        difference = model_slack - flat_slack
        largest = max(largest, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            faults.append("%s %s %s: model %.1f ps against flat %.1f ps, flat path at %s, model at %s" % (
                *key, check, model_slack, flat_slack, flat[key][check + "_at"], model[key][check + "_at"]))
        row.append("%10.1f %10.1f %+7.1f" % (flat_slack, model_slack, difference))
    print(" ".join(row))
for message in faults:
    print("liberty: %s" % message)

# ESTIMATE NOTE
# The SRAM has a typical view only, so the library's own comment must say
# that its SRAM arcs are estimates.
library_text = open(library).read()
header = library_text[:max(library_text.find("cell ("), 0)]
comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"\s*;', header, re.M)
noted = comment is not None and all(re.search(word, comment.group(1), re.I)
                                    for word in ("SRAM", "typical", "estimate"))
print("%s: %s" % (library, "the library comment notes the SRAM arcs as estimates" if noted
                    else "the library comment carries no note that the SRAM arcs are estimates"))

verdict = "PASS" if not faults else "FAIL"
print("CHECK views_liberty_%s %.1f %.0f %s" % (corner, largest, TOLERANCE_PS, verdict))
print("CHECK views_liberty_%s_note %d 1 %s" % (corner, int(noted), "PASS" if noted else "FAIL"))
sys.exit(0 if verdict == "PASS" and noted else 1)
