#!/bin/sh
set -u
good_def=${1:?usage: floorplan_check_bad.sh PLACED_DEF}
grade=${GRADE:?GRADE must name the level of PLACED_DEF}
pnr=${PNR:-openroad -no_init -no_splash -exit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  name=$1
  message=$2
  CHECK_DEF=$work/$name.def GRADE=$grade $pnr tests/floorplan_check.tcl > "$work/$name.log" 2>&1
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

# OUTLINE OF THE LEVEL
# The die's north or east edge moves out, so the core no longer fills it.
resize_die() {
  awk -v grow_x="$1" -v grow_y="$2" '/^DIEAREA/ && !done { $7 += grow_x; $8 += grow_y; done = 1 } { print }' \
    "$good_def" > "$work/$3.def"
}
case $grade in
  trf | trf-1500)
    # Two rows more, since one row stays inside the aspect's tolerance.
    resize_die 0 540 tall_die
    expect_failure tall_die "is not 4 to 1"
    ;;
  trf-dense)
    resize_die 0 270 taller_die
    expect_failure taller_die "68.850 um tall, limit 68.77"
    resize_die 54 0 wider_die
    expect_failure wider_die "305.694 um wide, target 305.64"
    ;;
  *)
    echo "no bad inputs for level $grade"
    status=1
    ;;
esac

# UNKNOWN LEVEL
CHECK_DEF=$good_def GRADE=$grade-unknown $pnr tests/floorplan_check.tcl > "$work/unknown_level.log" 2>&1
code=$?
if [ $code -ne 2 ] || ! grep -q "could not run: GRADE is" "$work/unknown_level.log"; then
  echo "bad input unknown_level: check ended with $code, expected 2 and the level refused"
  status=1
else
  echo "bad input unknown_level: rejected ($(grep -m1 "could not run" "$work/unknown_level.log"))"
fi

exit $status
