#!/bin/sh
set -u
good_def=${1:?usage: flow_check_bad.sh PLACED_DEF}
pnr=${PNR:-openroad -no_init -no_splash -exit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  name=$1
  item=$2
  message=$3
  CHECK_STAGE=placed $pnr tests/flow_check.tcl > "$work/$name.log" 2>&1
  code=$?
  if [ $code -ne 1 ]; then
    echo "bad input $name: check ended with $code, expected 1"
    status=1
  elif ! grep -q "^FAIL *flow_check/placed/$item:.*$message" "$work/$name.log"; then
    echo "bad input $name: check failed without '$item' reporting '$message'"
    status=1
  else
    echo "bad input $name: rejected ($(grep -m1 "^FAIL *flow_check/placed/$item" "$work/$name.log" | cut -c1-160))"
  fi
}

# STACKED SRAMS
# The second SRAM of group 1 takes the place of the first one.
awk '
  / fakeregfile_128x64 / && match($0, /\( [0-9-]+ [0-9-]+ \)/) {
    count++
    if (count == 1) { first = substr($0, RSTART, RLENGTH) }
    if (count == 9) { sub(/\( [0-9-]+ [0-9-]+ \)/, first) }
  }
  { print }' "$good_def" > "$work/stacked_sram.def"
CHECK_DEF=$work/stacked_sram.def expect_failure stacked_sram macros "overlaps"

# CONSTRAINT ON A MISSING PORT
# A copy of the functional constraints with one more input delay, on a
# port that the design does not have.
cp constraints/*.sdc "$work/"
echo 'set_input_delay -clock clk 100 [get_ports op_missing]' >> "$work/trf_func.sdc"
CHECK_DEF=$good_def CHECK_SDC=$work/trf_func.sdc expect_failure missing_port sdc "op_missing"

exit $status
