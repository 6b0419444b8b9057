#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

views=${1:?usage: liberty_bad.sh VIEWS_DIR}
work=${CHECK_WORK:-build/trf/checks/views/liberty_bad}
design=${DESIGN:-trf}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    VIEWS_DIR=$work/$name VIEWS_WORK=$work/$name/check python3 tests/views/liberty.py SS > "$work/$name.log" 2>&1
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

# SCALED ARC
# The setup arcs of every op input grow by half in a copy of the SS model.
rm -rf "$work/scaled_arc" && mkdir -p "$work/scaled_arc"
cp "$views/$design.lef" "$work/scaled_arc/"
if ! python3 - "$views/${design}_SS.lib" "$work/scaled_arc/${design}_SS.lib" <<'PY'
import re, sys
source, copy = sys.argv[1:]
text = open(source).read()

def scale(group):
    if "setup_rising" not in group.group(0):
        return group.group(0)
    return re.sub(r"-?\d+\.?\d*(?=[,\"])", lambda number: "%.2f" % (1.5 * float(number.group(0))), group.group(0))

# Every op input's setup arcs, so that the class's worst path moves whichever
# pin it is.
pieces = []
position = 0
count = 0
for match in re.finditer(r'pin\("op_[^"]*"\)', text):
    start = match.start()
    if start < position:
        continue
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    pin = text[start:end]
    if "direction : input" not in pin:
        continue
    scaled = re.sub(r"timing\(\) \{.*?\n      \}\n", scale, pin, flags=re.S)
    if scaled != pin:
        count += 1
    pieces.append(text[position:start] + scaled)
    position = end
if count == 0:
    sys.exit("no setup arc of an op input in %s" % source)
pieces.append(text[position:])
open(copy, "w").write("".join(pieces))
PY
then
    echo "bad input scaled_arc: could not be made"
    exit 1
fi
expect_failure scaled_arc "^liberty: op input setup: model"

# NO NOTE
# The library comment of a copy of the SS model is emptied.
rm -rf "$work/no_note" && mkdir -p "$work/no_note"
cp "$views/$design.lef" "$work/no_note/"
sed 's/^  comment : ".*";$/  comment : "";/' "$views/${design}_SS.lib" > "$work/no_note/${design}_SS.lib"
if cmp -s "$views/${design}_SS.lib" "$work/no_note/${design}_SS.lib"; then
    echo "bad input no_note: no library comment in $views/${design}_SS.lib"
    exit 1
fi
expect_failure no_note "carries no note that the SRAM arcs are estimates"

# NO MODEL
# The SS model is missing.
rm -rf "$work/no_model" && mkdir -p "$work/no_model"
cp "$views/$design.lef" "$work/no_model/"
expect_failure no_model "^liberty: no .*${design}_SS.lib"
exit $status
