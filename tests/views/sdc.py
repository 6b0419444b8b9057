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
# parasitics it must also give sign-off's setup and hold slack, although its
# budgets count from the reference register picked on the flow's
# parasitics, where sign-off picks its own. At SS the clocks of the two
# registers arrive about 0.6 ps apart.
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

# Sign-off keeps its extracted parasitics and its copy of the layout beside
# its report. Its slack is only comparable on the layout of the views.
signoff_dir = os.path.dirname(os.path.abspath(report_path))
signoff_spef = os.path.join(signoff_dir, "parasitics", "SS.spef")
signoff_def = os.path.join(signoff_dir, "layout", "final.def")
final_def = os.path.join(os.environ.get("VIEWS_FINAL", "build/%s/final" % design), "%s.def" % design)
for path in (signoff_spef, signoff_def, final_def):
    if not os.path.isfile(path):
        fail("no %s" % path)
if not filecmp.cmp(signoff_def, final_def, shallow=False):
    fail("the sign-off run in %s timed another layout than %s" % (signoff_dir, final_def))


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


text, _, setup, hold = session("delivered", {})
_, _, committed_setup, committed_hold = session("committed", {"VIEWS_COMMITTED": "1"})
_, _, extracted_setup, extracted_hold = session("extracted", {"VIEWS_SPEF": signoff_spef})
warnings = re.findall(r"^WARNING (.*)$", text, re.M)
untimed = re.findall(r"^UNTIMED (.*)$", text, re.M)
for line in warnings[:10]:
    print("read_sdc: %s" % line)
for line in untimed[:10]:
    print("check_setup: %s" % line)

# COMPARISON
committed_gap = max(abs(setup - committed_setup), abs(hold - committed_hold))
signoff_gap = max(abs(extracted_setup - signoff_slack["setup"]), abs(extracted_hold - signoff_slack["hold"]))
print("%s at SS, delivered SDC: setup slack %.1f ps, hold slack %.1f ps" % (mode, setup, hold))
print("%s at SS, committed SDC: setup slack %.1f ps, hold slack %.1f ps" % (mode, committed_setup, committed_hold))
print("%s at SS, delivered SDC on sign-off's parasitics: setup slack %.2f ps, hold slack %.2f ps (%s)"
      % (mode, extracted_setup, extracted_hold, signoff_spef))
print("%s at SS, sign-off: setup slack %.2f ps, hold slack %.2f ps (%s)"
      % (mode, signoff_slack["setup"], signoff_slack["hold"], report_path))
checks = [
    ("read", "%d" % len(warnings), "0", not warnings),
    ("constrained", "%d" % len(untimed), "0", not untimed),
    ("committed", "%.1f" % committed_gap, "%.0f" % TOLERANCE_PS, committed_gap <= TOLERANCE_PS),
    ("signoff", "%.2f" % signoff_gap, "%.0f" % TOLERANCE_PS, signoff_gap <= TOLERANCE_PS),
]
for name, figure, limit, passed in checks:
    print("CHECK views_sdc_%s_%s %s %s %s" % (mode, name, figure, limit, "PASS" if passed else "FAIL"))
sys.exit(0 if all(passed for *_, passed in checks) else 1)
