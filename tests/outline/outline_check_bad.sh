#!/bin/sh
set -u
gds=${1:?usage: outline_check_bad.sh LAYOUT.gds LAYOUT.def}
def=${2:?usage: outline_check_bad.sh LAYOUT.gds LAYOUT.def}
python=${PYTHON_EXE:-python3}
work=${CHECK_WORK:?CHECK_WORK must name a scratch folder}
rm -rf "$work" && mkdir -p "$work" || exit 1

# SHAPE PAST THE NORTH EDGE
die_top=$(awk '/^UNITS DISTANCE MICRONS/ { units = $4 } /^DIEAREA/ && units { print $8 / units; exit }' "$def")
if [ -z "$die_top" ]; then
  echo "no DIEAREA in $def"
  exit 1
fi
"$python" tests/outline/outline_bad.py "$gds" "$die_top" "$work/north.gds" || exit 1
"$python" tests/outline/outline_check.py "$work/north.gds" "$def" > "$work/north.log" 2>&1
code=$?
if [ $code -ne 1 ]; then
  echo "bad input north: check ended with $code, expected 1"
  exit 1
fi
if ! grep -q "^30/0 *north .* 10.0 " "$work/north.log"; then
  echo "bad input north: check failed without naming the moved M5 shape"
  cat "$work/north.log"
  exit 1
fi
echo "bad input north: rejected ($(grep "^30/0 *north" "$work/north.log"))"
rm -f "$work/north.gds"
