#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/trf/checks/xcheck_bad}

# UNRESET OP_IDLE
# A copy of the RTL in which the reset no longer clears op_idle.
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
python3 - "$work/rtl/trf_op_queue.sv" <<'PY' || { echo "bad input unreset_idle: the RTL copy could not be edited"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
old = "op_idle <= 1'b0;"
if text.count(old) != 1:
    sys.exit("'%s' found %d times" % (old, text.count(old)))
open(path, "w").write(text.replace(old, "op_idle <= op_idle;"))
PY

CHECK_WORK=$work tests/xcheck/run.sh rtl "$work/rtl" > "$work/check.log" 2>&1
code=$?
verdict=$(grep -m 1 '^CHECK xcheck_rtl' "$work/check.log")
if [ $code -eq 0 ]; then
    echo "bad input unreset_idle: check passed"
    exit 1
elif ! grep -q '^CHECK xcheck_rtl [1-9][0-9]* 0 FAIL' "$work/check.log" || ! grep -q 'op_idle x' "$work/check.log"; then
    echo "bad input unreset_idle: check failed without finding op_idle unknown"
    tail -n 5 "$work/check.log"
    exit 1
fi
echo "bad input unreset_idle: rejected ($verdict, $(grep -m 1 '^ERROR' "$work/check.log"))"
