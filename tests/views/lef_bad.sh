#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

good_def=${1:?usage: lef_bad.sh DEF LEF PIN_ORDER}
good_lef=${2:?usage: lef_bad.sh DEF LEF PIN_ORDER}
good_order=${3:?usage: lef_bad.sh DEF LEF PIN_ORDER}
work=${CHECK_WORK:-build/trf/checks/views/lef_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local def=$2
    local message=$3
    python3 tests/views/lef.py "$def" "$work/$name.lef" "$work/$name.txt" doc/interface.rst > "$work/$name.log" 2>&1
    local code=$?
    if [ $code -eq 0 ]; then
        echo "bad input $name: check passed"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "bad input $name: check failed without '$message'"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 "$message" "$work/$name.log"))"
    fi
}

if ! python3 - "$good_def" "$good_lef" "$good_order" "$work" <<'PY'
import re, sys
good_def, good_lef, good_order, work = sys.argv[1:]
lef = open(good_lef).read()
order = open(good_order).read()

def pin_block(text, name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit("no pin %s in the LEF" % name)
    return match

def write(name, lef_text, order_text):
    open("%s/%s.lef" % (work, name), "w").write(lef_text)
    open("%s/%s.txt" % (work, name), "w").write(order_text)

# MOVED PIN
# The first A data pin moves one track east in the LEF only.
block = pin_block(lef, "array_a_data[0]")
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lambda m: "RECT  %.3f %s %.3f %s ;" % (
    float(m.group(1)) + 0.048, m.group(2), float(m.group(3)) + 0.048, m.group(4)), block.group(0))
write("moved_pin", lef[:block.start()] + moved + lef[block.end():], order)

# OPEN M3
# The M3 obstruction is dropped, so M3 lies open over the whole block.
obstructions = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.S | re.M)
layers = re.split(r"(?=^    LAYER )", obstructions.group(1), flags=re.M)
kept = [layer for layer in layers if not layer.startswith("    LAYER M3 ")]
if len(kept) == len(layers):
    sys.exit("no M3 obstruction in the LEF")
write("open_m3", lef[:obstructions.start(1)] + "".join(kept) + lef[obstructions.end(1):], order)

# COVERED PIN
# The M5 obstruction also covers the first A data pin.
obstructions = re.search(r"^    LAYER M5 ;\n", lef, re.M)
if not obstructions:
    sys.exit("no M5 obstruction in the LEF")
pin = re.search(r"RECT\s+(\S+ \S+ \S+ \S+) ;", pin_block(lef, "array_a_data[0]").group(0))
write("covered_pin", lef[:obstructions.end()] + "      RECT %s ;\n" % pin.group(1) + lef[obstructions.end():], order)

# SWAPPED COLUMNS
# The first A data pins of columns 0 and 15 trade places in the DEF, the LEF
# and the pin order file alike, so only the column order is wrong.
first, last = "array_a_data[0]", "array_a_data[480]"
definition = open(good_def).read()
places = {}
for name in (first, last):
    places[name] = re.search(r"^\s*- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)" % re.escape(name),
                             definition, re.M)
    if not places[name]:
        sys.exit("no placed pin %s in the DEF" % name)
swapped = definition
for name in sorted(places, key=lambda name: places[name].start(), reverse=True):
    other = places[last if name == first else first].group(1)
    swapped = swapped[:places[name].start(1)] + other + swapped[places[name].end(1):]
open("%s/swapped_columns.def" % work, "w").write(swapped)
blocks = {name: pin_block(lef, name) for name in (first, last)}
shapes = {name: re.search(r"PORT\n.*?END\n", blocks[name].group(0), re.S).group(0) for name in (first, last)}
text = lef
for name, other in ((first, last), (last, first)):
    block = pin_block(text, name)
    text = text[:block.start()] + block.group(0).replace(shapes[name], shapes[other]) + text[block.end():]
lines = order.split("\n")
for index, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] in (first, last):
        lines[index] = "%-20s %s" % ({first: last, last: first}[fields[0]], fields[1])
write("swapped_columns", text, "\n".join(lines))
PY
then
    echo "bad inputs could not be made from $good_lef"
    exit 1
fi

expect_failure moved_pin "$good_def" "^pins: array_a_data\[0\] on M5"
expect_failure open_m3 "$good_def" "^obstructions: M3 leaves"
expect_failure covered_pin "$good_def" "^obstructions: 1 pins on M5 lie under an obstruction of their own layer, as array_a_data\[0\]"
expect_failure swapped_columns "$work/swapped_columns.def" \
    "^pin_order: array_a_data\[480\] of column 15 at .* is outside"
exit $status
