#!/bin/sh
set -u
good_def=${1:?usage: floorplan_check_bad.sh PLACED_DEF}
pnr=${PNR:-openroad -no_init -no_splash -exit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  name=$1
  message=$2
  CHECK_DEF=$work/$name.def $pnr tests/floorplan_check.tcl > "$work/$name.log" 2>&1
  code=$?
  if [ $code -ne 1 ]; then
    echo "bad input $name: check ended with $code, expected 1"
    status=1
  elif ! grep -q "$message" "$work/$name.log"; then
    echo "bad input $name: check failed without reporting '$message'"
    status=1
  else
    echo "bad input $name: rejected ($(grep -m1 "$message" "$work/$name.log"))"
  fi
}

# TURNED SRAM
# The first group 0 SRAM loses its mirror, so its pins face away from the channel.
awk '!done && / fakeregfile_128x64 / && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
  "$good_def" > "$work/turned_sram.def"
expect_failure turned_sram "group 0 must be MY"

# PIN ON THE WRONG EDGE
# array_a_data[40] moves from the south edge to the north edge.
awk '
  /^DIEAREA/ { height = $8 }
  /^ *- array_a_data\[40\] / { moving = 1 }
  moving && /PLACED|FIXED/ {
    match($0, /\( [0-9-]+ [0-9-]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
    sub(/\( [0-9-]+ [0-9-]+ \) N/, "( " point[1] " " height - point[2] " ) S")
    moving = 0
  }
  { print }' "$good_def" > "$work/moved_pin.def"
expect_failure moved_pin "array_a_data\[40\] is on the north edge"

# ROW ON THE SOUTH EDGE
# A row of sites is added below the first, so the core reaches the die edge.
awk '!done && /^ROW / { line = $0; sub(/^ROW [^ ]+/, "ROW ROW_EDGE", line); split($0, field, " ");
  sub(" " field[4] " " field[5] " ", " " field[4] " " (field[5] - 270) " ", line); sub(/ N /, " FS ", line);
  print line; done = 1 } { print }' "$good_def" > "$work/edge_row.def"
expect_failure edge_row "core: inset 0.000 um at the south edge"

exit $status
