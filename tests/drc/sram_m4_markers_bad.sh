#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

usage="usage: sram_m4_markers_bad.sh VIOLATIONS DEF SRAM_LEF"
good_report=${1:?$usage}
def=${2:?$usage}
lef=${3:?$usage}
work=${CHECK_WORK:-build/trf/checks/sram_m4_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    python3 tests/drc/sram_m4_markers.py "$work/$name.txt" "$def" "$lef" > "$work/$name.log" 2>&1
    local code=$?
    if [ $code -eq 0 ]; then
        echo "bad input $name: check passed"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "bad input $name: check failed without '$message'"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 "$message" "$work/$name.log"))"
    fi
}

if ! grep -q "^M4.S.2 " "$good_report"; then
    echo "$good_report has no M4.S.2 marker to move"
    exit 1
fi

# MARKER ON A ROUTED WIRE
# The first M4.S.2 marker moves to the middle of the first routed M4 wire of
# 1 um or more, as an end edge across the wire's 24 nm width.
wire=$(awk '
  /^UNITS DISTANCE MICRONS/ { scale = $4 }
  /^NETS / { inside = 1 }
  /^END NETS/ { exit }
  inside && /(ROUTED|NEW) M4 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ {
    for (i = 1; i < NF; i++) if ($i == "M4") break
    x0 = $(i + 2); y = $(i + 3); x1 = $(i + 6)
    if (x1 - x0 >= scale || x0 - x1 >= scale) {
      printf "%.3f %.3f %.3f %.3f\n", (x0 + x1) / 2 / scale, (y - 12) / scale, (x0 + x1) / 2 / scale, (y + 12) / scale
      exit
    }
  }' "$def")
if [ -z "$wire" ]; then
    echo "no routed M4 wire of 1 um or more in $def"
    exit 1
fi
awk -v wire="$wire" '!done && $1 == "M4.S.2" { print "M4.S.2", wire; done = 1; next } { print }' \
    "$good_report" > "$work/moved_marker.txt"
expect_failure moved_marker "^marker $wire: not within"

# UNPARSED LINE
# The second line loses its last coordinate.
awk 'NR == 2 { NF = 4 } { print }' "$good_report" > "$work/short_line.txt"
expect_failure short_line "line 2 is not RULE X0 Y0 X1 Y1"

# MISSING REPORT
rm -f "$work/missing.txt"
expect_failure missing "No such file"

exit $status
