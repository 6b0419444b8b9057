#!/usr/bin/env python3
import re
import sys

LIMIT = 25.0

def fail(message):
    print("slvt: %s" % message)
    print("CHECK slvt none %.0f FAIL" % LIMIT)
    sys.exit(1)

if len(sys.argv) != 2:
    fail("usage: slvt.py DEF")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))

# COMPONENTS
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail("%s has no COMPONENTS section" % sys.argv[1])
declared = int(section.group(1))
statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
if len(statements) != declared:
    fail("COMPONENTS declares %d instances, %d found" % (declared, len(statements)))

# CELLS BY THRESHOLD
# Tap, fill and decap cells carry no logic and are left out, so they cannot
# dilute the share. Macros are not standard cells.
counts = {"R": 0, "L": 0, "SL": 0}
physical = 0
macros = {}
for statement in statements:
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        fail("unparsed component: %s" % statement[:80])
    master = fields[2]
    cell = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", master)
    if cell is None:
        if not re.fullmatch(r"fakeregfile_\w+", master):
            fail("unknown master %s" % master)
        macros[master] = macros.get(master, 0) + 1
    elif re.match(r"(TAPCELL|FILLER|DECAP)", cell.group(1)):
        physical += 1
    else:
        counts[cell.group(2)] += 1

logic_cells = sum(counts.values())
if logic_cells == 0:
    fail("no standard cells")
share = 100.0 * counts["SL"] / logic_cells
print("rule: SLVT cells over all standard cells with logic, leaving out %d tap, fill and decap cells and %d macros"
      % (physical, sum(macros.values())))
for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print("%-5s %7d cells %6.2f %%" % (name, counts[flavour], 100.0 * counts[flavour] / logic_cells))
verdict = "PASS" if share <= LIMIT else "FAIL"
print("CHECK slvt %.2f %.0f %s" % (share, LIMIT, verdict))
sys.exit(0 if verdict == "PASS" else 1)
