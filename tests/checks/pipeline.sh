#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
work=${CHECK_WORK:-build/trf/checks/pipeline}
kit_cells=${KIT_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
a_bound=4
c_bound=9

report=${CHECK_REPORT:-}
report_lines=()

write_report() {
    [ -n "$report" ] || return 0
    if ! { [ ! -d "$report" ] && mkdir -p "$(dirname "$report")" && printf '%s\n' "$@" > "$report.new" && mv "$report.new" "$report"; }; then
        echo "pipeline: report $report not written"
        echo "CHECK pipeline_a_read_to_port none $a_bound FAIL"
        echo "CHECK pipeline_c_read_to_write none $c_bound FAIL"
        exit 1
    fi
}

fail() {
    local lines=("pipeline: $*" "CHECK pipeline_a_read_to_port none $a_bound FAIL"
                 "CHECK pipeline_c_read_to_write none $c_bound FAIL")
    printf '%s\n' "${lines[@]}"
    write_report "Pipeline depths in cycles" "" "${report_lines[@]}" "" "${lines[@]}"
    exit 1
}

# An earlier run's report is removed first, so that a run that stops early
# leaves none behind.
if [ -n "$report" ] && ! rm -f "$report"; then
    fail "report $report not removed"
fi
[ -n "${SIM:-}" ] || fail "SIM names no simulator"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
ls "$kit_cells"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit_cells"

# SOURCES
mkdir -p "$work"
python3 - "$rtl" > "$work/sources.f" <<'PY' || fail "design.json lists no RTL"
import json, sys
files = json.load(open("design.json"))["files"]
if not files:
    sys.exit(1)
for path in files:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
PY
for path in $(cat "$work/sources.f"); do
    [ -f "$path" ] || fail "missing source $path"
done
{
    echo tb/models/fakeregfile_128x64.sv
    echo tests/pipeline/trf_pipeline_harness.sv
    for cells in "$kit_cells"/asap7sc7p5t_*.v; do
        echo "-v $cells"
    done
} >> "$work/sources.f"

# RUNS
# Every accepted lane count is run, since the C write of a step depends on it.
report_lines+=("RTL     $rtl" "" "$(printf '%-6s %12s %12s %7s' lanes a_to_port c_to_write errors)")
a_worst=-1
c_worst=-1
status=0
for lanes in 16 8 4; do
    log=$work/lanes$lanes.log
    # shellcheck disable=SC2086
    timeout 300 $SIM -f "$work/sources.f" --top trf_pipeline_harness -G LANES=$lanes > "$log" 2>&1
    code=$?
    measured=$(grep -m 1 '^MEASURED' "$log")
    if [ $code -ne 0 ] || [ -z "$measured" ]; then
        grep -m 5 -E 'ERROR|rror' "$log"
        fail "simulation at LANES=$lanes ended with $code (see $log)"
    fi
    grep -m 5 '^ERROR' "$log"
    read -r _ _ _ _ a_depth _ c_depth _ errors <<< "$measured"
    echo "LANES=$lanes: A read to array port $a_depth cycles, C read to write-back $c_depth cycles, $errors errors"
    report_lines+=("$(printf '%-6s %12s %12s %7s' "$lanes" "$a_depth" "$c_depth" "$errors")")
    if [ "$errors" != 0 ] || [ "$a_depth" -lt 0 ] || [ "$c_depth" -lt 0 ]; then
        status=1
    fi
    [ "$a_depth" -gt $a_worst ] && a_worst=$a_depth
    [ "$c_depth" -gt $c_worst ] && c_worst=$c_depth
done

a_verdict=PASS
c_verdict=PASS
if [ $status -ne 0 ] || [ $a_worst -gt $a_bound ]; then
    a_verdict=FAIL
fi
if [ $status -ne 0 ] || [ $c_worst -gt $c_bound ]; then
    c_verdict=FAIL
fi
check_lines=("CHECK pipeline_a_read_to_port $a_worst $a_bound $a_verdict"
             "CHECK pipeline_c_read_to_write $c_worst $c_bound $c_verdict")
write_report "Pipeline depths in cycles" "" "${report_lines[@]}" "" \
    "$(printf 'A row read to array port   worst %2d, bound %d' "$a_worst" "$a_bound")" \
    "$(printf 'C row read to write-back   worst %2d, bound %d' "$c_worst" "$c_bound")" "" "${check_lines[@]}"
printf '%s\n' "${check_lines[@]}"
[ $a_verdict = PASS ] && [ $c_verdict = PASS ]
