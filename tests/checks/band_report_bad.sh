#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/trf}
stage=${BAND_STAGE:-final}
work=${CHECK_WORK:-$build/checks/band_report_bad}
pnr=${PNR:-openroad -no_init -no_splash -exit}
export PNR_THREADS=${PNR_THREADS:-4}
mkdir -p "$work"
rm -f "$work"/*.congestion "$work"/*.rpt "$work"/*.log
status=0

if [ ! -f "$build/$stage/trf.odb" ]; then
    echo "no database $build/$stage/trf.odb to run the bad inputs against"
    exit 1
fi

# CONGESTION REPORTS
# Two entries in the router's format. The broken copies lose the usage of
# the second entry or its bbox line.
entry() {
    printf 'violation type: %s congestion\n' "$1"
    printf '\tsrcs: net:u_load.u_rotator._0331_ net:net1007\n'
    printf '\tcomment: capacity:23 usage:28 congestion:5\n'
    printf '\tbbox = (%s, 63.2700) - (%s, 63.8400) on Layer -\n' "$2" "$3"
}
{ entry Horizontal 192.0900 192.6600; entry Vertical 100.0000 100.5700; } > "$work/good.congestion"
sed '7s/ usage:28//' "$work/good.congestion" > "$work/no_usage.congestion"
sed '8d' "$work/good.congestion" > "$work/no_bbox.congestion"
if cmp -s "$work/good.congestion" "$work/no_usage.congestion" || cmp -s "$work/good.congestion" "$work/no_bbox.congestion"; then
    echo "the broken congestion reports are no different from the good one"
    exit 1
fi

run() {
    local name=$1
    shift
    # shellcheck disable=SC2086
    env "$@" BAND_REPORT="$work/$name.rpt" timeout 600 $pnr flow/band_report.tcl > "$work/$name.log" 2>&1
}

expect_failure() {
    local name=$1
    local message=$2
    shift 2
    run "$name" "$@"
    local code=$?
    if [ $code -eq 0 ]; then
        echo "bad input $name: report passed"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "bad input $name: report failed without '$message'"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 "$message" "$work/$name.log"))"
    fi
}

# The good report must pass, so that the failures below come from the breaks.
if run good FLOW_BUILD="$build" BAND_STAGE="$stage" BAND_CONGESTION="$work/good.congestion" &&
    grep -qs "(2 entries)" "$work/good.rpt"; then
    echo "good input: report written with both entries"
else
    echo "good input: report failed or lost entries"
    tail -n 5 "$work/good.log"
    status=1
fi

expect_failure missing_database "no database" FLOW_BUILD="$work/no_build" BAND_STAGE="$stage"
expect_failure missing_congestion "no congestion report" FLOW_BUILD="$build" BAND_STAGE="$stage" \
    BAND_CONGESTION="$work/absent.congestion"
expect_failure no_usage "line 7 not understood" FLOW_BUILD="$build" BAND_STAGE="$stage" \
    BAND_CONGESTION="$work/no_usage.congestion"
expect_failure no_bbox "has no point line" FLOW_BUILD="$build" BAND_STAGE="$stage" \
    BAND_CONGESTION="$work/no_bbox.congestion"
exit $status
