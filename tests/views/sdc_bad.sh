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
period=$(grep -o -m 1 -- '-period [0-9.]*' "$views/${design}_func.sdc" | cut -d' ' -f2)
if [ -z "$period" ]; then
    echo "bad input short_period: no clock period in $views/${design}_func.sdc"
    exit 1
fi
edit_copy short_period "-period $period" "-period $(awk -v period="$period" 'BEGIN { printf "%.4f", period - 14 }')"
expect_failure short_period "^CHECK views_sdc_func_committed 14\.0 1 FAIL"

# BUDGET WITHOUT REFERENCE
# The first input delay counts from the clock edge instead of a register.
edit_copy unreferenced ' -reference_pin \[get_pins {[^}]*}\]' ''
expect_failure unreferenced "^sdc: .* sets port budgets without a reference pin"

# NO SIGN-OFF REPORT
cp "$views/${design}_func.sdc" "$work/no_report.sdc"
SIGNOFF_REPORT=$work/missing/report.json expect_failure no_report "^sdc: no sign-off report"

# SIGN-OFF RUNS
# Copies of the sign-off report in folders of their own: one that claims
# 2 ps more setup slack, one without the mean clock arrival, one without the
# parasitics, one without its constraints, and one that timed another layout.
report=${SIGNOFF_REPORT:?SIGNOFF_REPORT is not set}
signoff_dir=$(cd "$(dirname "$report")" && pwd)
for name in moved_slack no_mean no_parasitics no_constraints other_layout; do
    rm -rf "$work/$name" && mkdir -p "$work/$name/report"
    cp "$views/${design}_func.sdc" "$work/$name.sdc"
    cp "$report" "$work/$name/report/"
    for folder in parasitics layout timing; do
        ln -s "$signoff_dir/$folder" "$work/$name/report/"
    done
done
if ! python3 - "$work/moved_slack/report/report.json" "$work/no_mean/report/report.json" <<'PY'
import json, sys
moved_slack, no_mean = sys.argv[1:]
report = json.load(open(moved_slack))
report["figures"]["setup_slack_func_SS_ns"] += 0.002
json.dump(report, open(moved_slack, "w"))
report = json.load(open(no_mean))
del report["figures"]["clock_arrival_clk_func_SS_ns"]
json.dump(report, open(no_mean, "w"))
PY
then
    echo "bad inputs moved_slack and no_mean: could not be made from $report"
    exit 1
fi
rm "$work/no_parasitics/report/parasitics" "$work/no_constraints/report/timing" "$work/other_layout/report/layout"
mkdir "$work/other_layout/report/layout"
echo "DESIGN $design ;" > "$work/other_layout/report/layout/final.def"

SIGNOFF_REPORT=$work/moved_slack/report/report.json expect_failure moved_slack \
    "^CHECK views_sdc_func_signoff [0-9.]* 1 FAIL"
SIGNOFF_REPORT=$work/no_mean/report/report.json expect_failure no_mean \
    "^sdc: .* has no figure clock_arrival_clk_func_SS_ns"
SIGNOFF_REPORT=$work/no_parasitics/report/report.json expect_failure no_parasitics \
    "^sdc: no .*/parasitics/SS.spef"
SIGNOFF_REPORT=$work/no_constraints/report/report.json expect_failure no_constraints \
    "^sdc: no .*/timing/func/SS/effective.sdc"
SIGNOFF_REPORT=$work/other_layout/report/report.json expect_failure other_layout \
    "^sdc: the sign-off run in .* timed another layout"

# OTHER REFERENCE REGISTER
# Every budget counts from sign-off's register, which is not the one nearest
# the mean clock arrival on the flow's parasitics.
if ! python3 - "$views/${design}_func.sdc" "$signoff_dir/timing/func/SS/effective.sdc" "$work/other_reference.sdc" <<'PY'
import re, sys
delivered, signoff, copy = sys.argv[1:]
pattern = r"-reference_pin \[get_pins \{([^}]*)\}\]"
text = open(delivered).read()
own = re.search(pattern, text).group(1)
other = re.search(pattern, open(signoff).read()).group(1)
if own == other:
    sys.exit("sign-off counts from the delivered register %s" % own)
open(copy, "w").write(text.replace(own, other))
PY
then
    echo "bad input other_reference: could not be made from $views/${design}_func.sdc"
    exit 1
fi
expect_failure other_reference "^CHECK views_sdc_func_reference 1 0 FAIL"
exit $status
