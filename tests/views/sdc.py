#!/usr/bin/env python3
import filecmp
import json
import os
import re
import shlex
import subprocess
import sys

# The delivered file is written from the committed constraints on the same
# netlist and parasitics, so the two must time alike. On sign-off's own
# parasitics it must also give sign-off's setup and hold slack. Both count the
# port budgets from the register nearest the mean clock arrival on their own
# parasitics, which are two different registers, so the port paths of the
# delivered file are first moved by the difference of the two registers'
# clock arrivals. What is left is the two timers' own delay calculation.
TOLERANCE_PS = 1.0

SESSION_TIMEOUT_S = 1800


def fail(message):
    print("sdc: %s" % message)
    print("CHECK views_sdc none %.0f FAIL" % TOLERANCE_PS)
    sys.exit(1)


if len(sys.argv) != 2 or sys.argv[1] not in ("func", "shift"):
    fail("usage: sdc.py func|shift")
mode = sys.argv[1]
design = os.environ.get("DESIGN", "trf")
report_path = os.environ.get("SIGNOFF_REPORT", "build/signoff/%s/report.json" % design)
work = os.path.join(os.environ.get("VIEWS_WORK", "build/%s/checks/views/sdc" % design), mode)
pnr = shlex.split(os.environ.get("PNR", "openroad -no_init -no_splash -exit"))
os.makedirs(work, exist_ok=True)

# SIGN-OFF SLACK
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    fail("no sign-off report: %s" % error)
figures = report.get("figures", {})
signoff_slack = {}
for check in ("setup", "hold"):
    key = "%s_slack_%s_SS_ns" % (check, mode)
    if key not in figures:
        fail("%s has no figure %s" % (report_path, key))
    signoff_slack[check] = 1000 * float(figures[key])

# Sign-off keeps its extracted parasitics, its copy of the layout and the
# constraints it timed beside its report. Its slack is only comparable on the
# layout of the views.
signoff_dir = os.path.dirname(os.path.abspath(report_path))
signoff_spef = os.path.join(signoff_dir, "parasitics", "SS.spef")
signoff_def = os.path.join(signoff_dir, "layout", "final.def")
signoff_sdc = os.path.join(signoff_dir, "timing", mode, "SS", "effective.sdc")
final_def = os.path.join(os.environ.get("VIEWS_FINAL", "build/%s/final" % design), "%s.def" % design)
delivered_sdc = os.environ.get("VIEWS_SDC") or os.path.join(
    os.environ.get("VIEWS_DIR", "build/%s/views" % design), "%s_%s.sdc" % (design, mode))
for path in (signoff_spef, signoff_def, signoff_sdc, final_def, delivered_sdc):
    if not os.path.isfile(path):
        fail("no %s" % path)
if not filecmp.cmp(signoff_def, final_def, shallow=False):
    fail("the sign-off run in %s timed another layout than %s" % (signoff_dir, final_def))


# REFERENCE REGISTERS
def budgets(path):
    text = open(path).read()
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    delays = re.findall(r"^set_(?:input|output)_delay .*$", text, re.M)
    pins = set()
    for line in delays:
        found = re.search(r"-reference_pin \[get_pins (\{[^}]*\}|[^\]\s]+)\]", line)
        pins.add(found.group(1).strip("{}") if found else None)
    if len(clocks) != 1:
        fail("%s creates %d clocks" % (path, len(clocks)))
    if not delays:
        fail("%s sets no port budgets" % path)
    if None in pins:
        fail("%s sets port budgets without a reference pin" % path)
    if len(pins) != 1:
        fail("%s counts its port budgets from %d reference pins" % (path, len(pins)))
    return clocks[0], pins.pop()


clock, reference = budgets(delivered_sdc)
_, signoff_reference = budgets(signoff_sdc)
key = "clock_arrival_%s_%s_SS_ns" % (clock, mode)
if key not in figures:
    fail("%s has no figure %s" % (report_path, key))
signoff_mean = 1000 * float(figures[key])


# SESSIONS
def session(name, extra):
    log = os.path.join(work, name + ".log")
    environment = dict(os.environ, VIEWS_MODE=mode, **extra)
    environment.setdefault("VIEWS_DIR", "build/%s/views" % design)
    environment.setdefault("VIEWS_FINAL", "build/%s/final" % design)
    try:
        with open(log, "w") as out:
            code = subprocess.run(pnr + ["tests/views/sdc.tcl"], env=environment, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail("the %s session ran past %d s (%s)" % (name, SESSION_TIMEOUT_S, log))
    except OSError as error:
        fail("the %s session could not start: %s" % (name, error))
    text = open(log).read()
    slack = re.search(r"^SLACK (-?[\d.]+) (-?[\d.]+)$", text, re.M)
    period = re.search(r"^PERIOD ([\d.]+)$", text, re.M)
    if code != 0 or "DONE %s" % mode not in text or not slack or not period:
        tail = [line for line in text.split("\n") if line.strip()][-5:]
        fail("the %s session ended with %d (%s):\n  %s" % (name, code, log, "\n  ".join(tail)))
    return text, float(period.group(1)), float(slack.group(1)), float(slack.group(2))


text, _, setup, hold = session("delivered", {"VIEWS_PICK_REFERENCE": "1"})
_, _, committed_setup, committed_hold = session("committed", {"VIEWS_COMMITTED": "1"})
extracted_text, _, extracted_setup, extracted_hold = session(
    "extracted", {"VIEWS_SPEF": signoff_spef, "VIEWS_REFERENCES": "{%s} {%s}" % (reference, signoff_reference)})
warnings = re.findall(r"^WARNING (.*)$", text, re.M)
untimed = re.findall(r"^UNTIMED (.*)$", text, re.M)
for line in warnings[:10]:
    print("read_sdc: %s" % line)
for line in untimed[:10]:
    print("check_setup: %s" % line)
picked = re.search(r"^PICKED (\S+) (.+)$", text, re.M)
arrivals = [(float(early), float(late)) for early, late, _ in
            re.findall(r"^ARRIVAL (\S+) (\S+) (.+)$", extracted_text, re.M)]
worst = re.findall(r"^WORST (max|min) (\S+) (\S+)$", extracted_text, re.M)
if not picked or len(arrivals) != 2 or {side for side, *_ in worst} != {"max", "min"}:
    fail("the sessions reported no reference register, clock arrivals or worst paths (%s)" % work)

# REFERENCE SHIFT
# An input's budget counts from the late clock arrival at its reference for
# setup and from the early one for hold, and an output's the other way round.
early_shift = arrivals[1][0] - arrivals[0][0]
late_shift = arrivals[1][1] - arrivals[0][1]
launch_shift = {"max": -late_shift, "min": early_shift}
capture_shift = {"max": early_shift, "min": -late_shift}
moved = {}
for side, kind, slack in worst:
    slack = float(slack)
    if kind in ("input", "through"):
        slack += launch_shift[side]
    if kind in ("output", "through"):
        slack += capture_shift[side]
    moved[side] = min(moved.get(side, slack), slack)

# COMPARISON
committed_gap = max(abs(setup - committed_setup), abs(hold - committed_hold))
raw_gap = max(abs(extracted_setup - signoff_slack["setup"]), abs(extracted_hold - signoff_slack["hold"]))
signoff_gap = max(abs(moved["max"] - signoff_slack["setup"]), abs(moved["min"] - signoff_slack["hold"]))
print("%s at SS, delivered SDC: setup slack %.1f ps, hold slack %.1f ps" % (mode, setup, hold))
print("%s at SS, committed SDC: setup slack %.1f ps, hold slack %.1f ps" % (mode, committed_setup, committed_hold))
print("%s: the delivered SDC counts from %s, and on the flow's parasitics the register nearest the mean clock "
      "arrival of %.2f ps is %s" % (mode, reference, float(picked.group(1)), picked.group(2)))
print("%s: sign-off counts from %s (%s), against a mean clock arrival of %.2f ps in its report"
      % (mode, signoff_reference, signoff_sdc, signoff_mean))
print("%s: clock arrival on sign-off's parasitics, early/late: delivered reference %.2f/%.2f ps, "
      "sign-off's %.2f/%.2f ps, shift %+.2f/%+.2f ps" % ((mode,) + arrivals[0] + arrivals[1] + (early_shift, late_shift)))
print("%s at SS, delivered SDC on sign-off's parasitics: setup slack %.2f ps, hold slack %.2f ps (%s)"
      % (mode, extracted_setup, extracted_hold, signoff_spef))
print("%s at SS, delivered SDC on sign-off's parasitics, moved to sign-off's reference: "
      "setup slack %.2f ps, hold slack %.2f ps" % (mode, moved["max"], moved["min"]))
print("%s at SS, sign-off: setup slack %.2f ps, hold slack %.2f ps (%s)"
      % (mode, signoff_slack["setup"], signoff_slack["hold"], report_path))
print("%s: delivered SDC on sign-off's parasitics vs sign-off: %.2f ps apart as timed, %.2f ps after the "
      "reference shift (limit %.0f)" % (mode, raw_gap, signoff_gap, TOLERANCE_PS))

# The shift would hide budgets counted from the wrong register, so the
# delivered register must be the one that the flow's rule picks.
reference_off = 0 if picked.group(2) == reference else 1
checks = [
    ("read", "%d" % len(warnings), "0", not warnings),
    ("constrained", "%d" % len(untimed), "0", not untimed),
    ("committed", "%.1f" % committed_gap, "%.0f" % TOLERANCE_PS, committed_gap <= TOLERANCE_PS),
    ("reference", "%d" % reference_off, "0", not reference_off),
    ("signoff", "%.2f" % signoff_gap, "%.0f" % TOLERANCE_PS, signoff_gap <= TOLERANCE_PS),
]
for name, figure, limit, passed in checks:
    print("CHECK views_sdc_%s_%s %s %s %s" % (mode, name, figure, limit, "PASS" if passed else "FAIL"))
sys.exit(0 if all(passed for *_, passed in checks) else 1)
