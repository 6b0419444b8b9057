#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

good_def=${1:?usage: stages_bad.sh DEF}
work=${CHECK_WORK:-build/trf/checks/stages_bad}
pnr=${PNR:-openroad -no_init -no_splash -exit}
mkdir -p "$work"

# FAR R3 REGISTER
# One R3 register of lane 0 moves to the east end of the die, so the
# normalize stage of that lane pays for a wire across the block.
awk '
  /^DIEAREA/ { east = $7 - 2000; north = $8 }
  !moved && /^ *- g_lane\\\[0\\\]\.u_lane\.u_add\.r3_frac/ {
    sub(/\( [0-9-]+ [0-9-]+ \)/, "( " east " " int(north / 2) " )")
    moved = 1
  }
  { print }
  END { if (!moved) exit 1 }' "$good_def" > "$work/far_r3.def" || {
    echo "bad input far_r3: no R3 register of lane 0 in $good_def"
    exit 1
}

# shellcheck disable=SC2086
CHECK_DEF=$work/far_r3.def timeout 600 $pnr tests/checks/stages.tcl > "$work/far_r3.log" 2>&1
code=$?
if [ $code -eq 0 ]; then
    echo "bad input far_r3: check passed"
    exit 1
elif ! grep -q '^r3 .*g_lane\[0\]' "$work/far_r3.log" || ! grep -q '^CHECK stages [0-9.]* 80 FAIL' "$work/far_r3.log"; then
    echo "bad input far_r3: check failed without blaming lane 0 in R3"
    tail -n 5 "$work/far_r3.log"
    exit 1
fi
echo "bad input far_r3: rejected ($(grep -m 1 '^CHECK' "$work/far_r3.log"), R3 stage time $(awk '/^r3 / { print $13 }' "$work/far_r3.log") ps)"
