#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

lef=${1:?usage: grades_bad.sh LEF PIN_ORDER}
order=${2:?usage: grades_bad.sh LEF PIN_ORDER}
work=${CHECK_WORK:-build/trf-1500/checks/grades_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    python3 tests/views/grades.py "$lef" "$order" "$work/$name.lef" "$work/$name.txt" > "$work/$name.log" 2>&1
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
# neighbours swapped in the pin order.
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
PY
then
    echo "bad copies of $lef and $order were not written"
    exit 1
fi

expect_failure moved_pin "pin array_a_data\[0\] differs"
expect_failure wider "SIZE differs"
expect_failure missing_pin "pin array_a_data\[0\] only in"
expect_failure swapped_order "pin order differs"
exit $status
