#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

views=${1:?usage: sdc_bad.sh VIEWS_DIR}
work=${CHECK_WORK:-build/trf/checks/views/sdc_bad}
design=${DESIGN:-trf}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    VIEWS_SDC=$work/$name.sdc VIEWS_WORK=$work/$name python3 tests/views/sdc.py func > "$work/$name.log" 2>&1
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

edit_copy() {
    local name=$1
    local old=$2
    local new=$3
    sed "0,/$old/s//$new/" "$views/${design}_func.sdc" > "$work/$name.sdc"
    if cmp -s "$views/${design}_func.sdc" "$work/$name.sdc"; then
        echo "bad input $name: '$old' not found in $views/${design}_func.sdc"
        exit 1
    fi
}

# MISSPELT PORT
# One input delay names op_dta[0], which the block does not have.
edit_copy misspelt_port 'get_ports {op_data\[0\]}' 'get_ports {op_dta[0]}'
expect_failure misspelt_port "^read_sdc: .*op_dta"

# SHORT PERIOD
# The clock is 14 ps faster than the committed constraints give.
edit_copy short_period '-period 714.0000' '-period 700.0000'
expect_failure short_period "^CHECK views_sdc_func_committed 14\.0 1 FAIL"

# NO SIGN-OFF REPORT
cp "$views/${design}_func.sdc" "$work/no_report.sdc"
SIGNOFF_REPORT=$work/missing/report.json expect_failure no_report "^sdc: no sign-off report"

# SIGN-OFF RUNS
# Copies of the sign-off report in folders of their own: one that claims
# 2 ps more setup slack, one without the parasitics, and one that timed
# another layout.
report=${SIGNOFF_REPORT:?SIGNOFF_REPORT is not set}
signoff_dir=$(cd "$(dirname "$report")" && pwd)
for name in moved_slack no_parasitics other_layout; do
    rm -rf "$work/$name" && mkdir -p "$work/$name/report"
    cp "$views/${design}_func.sdc" "$work/$name.sdc"
done
if ! python3 - "$report" "$work/moved_slack/report/report.json" <<'PY'
import json, sys
source, copy = sys.argv[1:]
report = json.load(open(source))
report["figures"]["setup_slack_func_SS_ns"] += 0.002
json.dump(report, open(copy, "w"))
PY
then
    echo "bad input moved_slack: could not be made from $report"
    exit 1
fi
ln -s "$signoff_dir/parasitics" "$signoff_dir/layout" "$work/moved_slack/report/"
cp "$report" "$work/no_parasitics/report/"
ln -s "$signoff_dir/layout" "$work/no_parasitics/report/"
cp "$report" "$work/other_layout/report/"
ln -s "$signoff_dir/parasitics" "$work/other_layout/report/"
mkdir "$work/other_layout/report/layout"
echo "DESIGN $design ;" > "$work/other_layout/report/layout/final.def"

SIGNOFF_REPORT=$work/moved_slack/report/report.json expect_failure moved_slack \
    "^CHECK views_sdc_func_signoff [0-9.]* 1 FAIL"
SIGNOFF_REPORT=$work/no_parasitics/report/report.json expect_failure no_parasitics \
    "^sdc: no .*/parasitics/SS.spef"
SIGNOFF_REPORT=$work/other_layout/report/report.json expect_failure other_layout \
    "^sdc: the sign-off run in .* timed another layout"
exit $status
