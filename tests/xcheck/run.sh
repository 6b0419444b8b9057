#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

view=${1:?usage: tests/xcheck/run.sh rtl [RTL_FOLDER] | netlist NETLIST}
source_path=${2:-rtl}
work=${CHECK_WORK:-build/trf/checks/xcheck}/$view
name=xcheck_$view

fail() {
    echo "xcheck: $*"
    echo "CHECK $name none 0 FAIL"
    exit 1
}

[ -n "${SIM:-}" ] || fail "SIM names no simulator"
mkdir -p "$work"

# SOURCES
case "$view" in
    rtl)
        [ -d "$source_path" ] || fail "no RTL folder $source_path"
        python3 - "$source_path" > "$work/sources.f" <<'PY' || fail "design.json lists no RTL"
import json, sys
files = json.load(open("design.json"))["files"]
if not files:
    sys.exit(1)
for path in files:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
PY
        ;;
    netlist)
        echo "$source_path" > "$work/sources.f"
        ;;
    *)
        fail "unknown view $view"
        ;;
esac
for path in $(cat "$work/sources.f"); do
    [ -f "$path" ] || fail "missing source $path"
done
{
    echo tb/models/fakeregfile_128x64.sv
    echo tests/xcheck/trf_xcheck_harness.sv
} >> "$work/sources.f"
python3 tests/checks/cell_models.py "$work/cells" >> "$work/sources.f" || fail "no cell models"

# RUN
log=$work/sim.log
# shellcheck disable=SC2086
timeout 600 $SIM -f "$work/sources.f" --top trf_xcheck_harness > "$log" 2>&1
code=$?
measured=$(grep -m 1 '^MEASURED' "$log")
if [ $code -ne 0 ] || [ -z "$measured" ]; then
    grep -m 5 -E 'ERROR|rror' "$log"
    fail "simulation ended with $code (see $log)"
fi
grep -m 10 '^ERROR' "$log"
grep -m 1 '^traffic' "$log"
read -r _ _ checked _ unknown <<< "$measured"
echo "$view: $checked cycles checked from the first cycle of the internal reset, $unknown with an unknown control output"
if [ "$checked" -lt 100 ]; then
    fail "only $checked cycles were checked"
fi
verdict=PASS
[ "$unknown" -eq 0 ] || verdict=FAIL
echo "CHECK $name $unknown 0 $verdict"
[ $verdict = PASS ]
