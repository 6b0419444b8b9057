#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

usage="usage: grades_bad.sh [--derivative] LEF PIN_ORDER [REFERENCE_LEF REFERENCE_PIN_ORDER]"
mode=
if [ "${1:-}" = --derivative ]; then
    mode=--derivative
    shift
fi
lef=${1:?$usage}
order=${2:?$usage}
reference_lef=${3:-$lef}
reference_order=${4:-$order}
work=${CHECK_WORK:-build/trf-1500/checks/grades_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    python3 tests/views/grades.py $mode "$reference_lef" "$reference_order" "$work/$name.lef" "$work/$name.txt" \
        > "$work/$name.log" 2>&1
    if [ $? -eq 0 ]; then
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

# BAD COPIES
# A pin moved by one track, a wider footprint, a pin left out, and two
# neighbours swapped in the pin order. For a derivative also a north and a
# south pin moved by one track and two neighbours on the west edge swapped.
if ! python3 - "$lef" "$order" "$work" <<'PY'
import re, sys
lef_path, order_path, work = sys.argv[1:]
lef = open(lef_path).read()
order = open(order_path).read()

def write(name, lef_text, order_text):
    open("%s/%s.lef" % (work, name), "w").write(lef_text)
    open("%s/%s.txt" % (work, name), "w").write(order_text)

pin = re.search(r"^  PIN (array_a_data\[0\])\n.*?^  END array_a_data\[0\]\n", lef, re.S | re.M)
if not pin:
    sys.exit("no pin array_a_data[0] in the LEF")
rect = re.search(r"RECT\s+(\S+)", pin.group(0))
moved = pin.group(0).replace(rect.group(0), "RECT  %.3f" % (float(rect.group(1)) + 0.144), 1)
write("moved_pin", lef.replace(pin.group(0), moved), order)

size = re.search(r"^  SIZE (\S+) BY (\S+) ;", lef, re.M)
write("wider", lef.replace(size.group(0), "  SIZE %.2f BY %s ;" % (float(size.group(1)) + 0.54, size.group(2))), order)

write("missing_pin", lef.replace(pin.group(0), ""), order)

lines = order.split("\n")
index = next(i for i, line in enumerate(lines) if line.startswith("array_a_data[0] "))
lines[index], lines[index + 1] = lines[index + 1], lines[index]
write("swapped_order", lef, "\n".join(lines))

def shift(pin_name, offset):
    pin = re.search(r"^  PIN (%s)\n.*?^  END \1\n" % re.escape(pin_name), lef, re.S | re.M)
    if not pin:
        sys.exit("no pin %s in the LEF" % pin_name)
    rects = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", lambda rect: "RECT  %.3f %s %.3f %s" % (
        float(rect.group(1)) + offset, rect.group(2), float(rect.group(3)) + offset, rect.group(4)), pin.group(0))
    return lef.replace(pin.group(0), rects)

write("moved_north", shift("cache_rsp_data[0]", 0.144), order)
write("moved_south", shift("array_b_data[0]", 0.144), order)

west = []
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.S | re.M):
    rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin.group(2))
    if "USE SIGNAL" in pin.group(2) and rects and float(rects[0][0]) <= 0 and float(rects[0][1]) > 0 \
            and float(rects[0][3]) < float(size.group(2)):
        west.append((float(rects[0][1]), pin))
if len(west) < 2:
    sys.exit("fewer than two pins on the west edge of the LEF")
west.sort(key=lambda entry: entry[0])
lower, upper = west[len(west) // 2][1], west[len(west) // 2 + 1][1]
lower_rect = re.search(r"RECT .*", lower.group(0)).group(0)
upper_rect = re.search(r"RECT .*", upper.group(0)).group(0)
swapped = lef.replace(lower.group(0), lower.group(0).replace(lower_rect, upper_rect, 1))
swapped = swapped.replace(upper.group(0), upper.group(0).replace(upper_rect, lower_rect, 1))
write("swapped_west", swapped, order)
open("%s/swapped_west.pins" % work, "w").write("%s %s\n" % (lower.group(1), upper.group(1)))
PY
then
    echo "bad copies of $lef and $order were not written"
    exit 1
fi

if [ -z "$mode" ]; then
    expect_failure moved_pin "pin array_a_data\[0\] differs"
    expect_failure wider "SIZE differs"
else
    expect_failure moved_north "pin cache_rsp_data\[0\] moved on the north edge"
    expect_failure moved_south "pin array_b_data\[0\] moved on the south edge"
    read -r lower upper < "$work/swapped_west.pins"
    lower=$(printf '%s' "$lower" | sed 's/[][]/\\&/g')
    upper=$(printf '%s' "$upper" | sed 's/[][]/\\&/g')
    expect_failure swapped_west "west edge order differs at pin [0-9]* from the south: $lower against $upper"
    expect_failure wider "SIZE width differs"
fi
expect_failure missing_pin "pin array_a_data\[0\] only in"
expect_failure swapped_order "pin order differs"
exit $status
