#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

good_def=${1:?usage: slvt_bad.sh DEF}
work=${CHECK_WORK:-build/trf/checks/slvt_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    python3 tests/checks/slvt.py "$work/$name.def" > "$work/$name.log" 2>&1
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

# SLVT SWAP
# Every third RVT or LVT logic cell becomes its SLVT twin, about a third of the cells.
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && /^ *- / && $3 ~ /_ASAP7_75t_(R|L)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (++count % 3 == 0) sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ")
  }
  { print }' "$good_def" > "$work/slvt_swap.def"
expect_failure slvt_swap "^CHECK slvt 3[0-9].[0-9]* 25 FAIL"

# CUT SECTION
# The file ends inside the component list.
awk '/^COMPONENTS/ { inside = 1 } inside && ++count > 1000 { exit } { print }' "$good_def" > "$work/cut_section.def"
expect_failure cut_section "has no COMPONENTS section"

exit $status
