#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/trf/checks/scan}

fail() {
    echo "scan: $*"
    echo "CHECK scan none 16 FAIL"
    exit 1
}

[ -n "${SIM:-}" ] || fail "SIM names no simulator"
mkdir -p "$work"

# CHAINS AND NETLIST
# The chains are traced in the database, and the netlist is written from it
# without tap cells, which have no model.
if [ "${1:-}" = "--simulate" ]; then
    netlist=${2:?usage: run.sh --simulate NETLIST CHAIN_LIST}
    chains=${3:?usage: run.sh --simulate NETLIST CHAIN_LIST}
else
    database=${1:?usage: run.sh DATABASE STITCH_REPORT}
    stitch_report=${2:?usage: run.sh DATABASE STITCH_REPORT}
    [ -n "${PNR:-}" ] || fail "PNR names no layout tool"
    [ -f "$stitch_report" ] || fail "no stitch report $stitch_report"
    # shellcheck disable=SC2086
    CHECK_DB=$database CHECK_WORK=$work CHECK_STITCH_REPORT=$stitch_report timeout 600 $PNR tests/scan/chains.tcl \
        > "$work/chains.log" 2>&1
    code=$?
    grep -E '^(flops|chain|scan:)' "$work/chains.log"
    [ $code -eq 0 ] || fail "tracing the chains ended with $code (see $work/chains.log)"
    chains=$work/chains.txt
    netlist=$work/trf_cells.v
    grep -v -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$work/trf.v" > "$netlist"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"

# SHIFT
{
    echo "$netlist"
    echo tb/models/fakeregfile_128x64.sv
    echo tests/scan/trf_scan_harness.sv
} > "$work/sources.f"
python3 tests/checks/cell_models.py "$work/cells" >> "$work/sources.f" || fail "no cell models"
log=$work/sim.log
# shellcheck disable=SC2086
timeout 600 $SIM -f "$work/sources.f" --top trf_scan_harness +chains="$chains" > "$log" 2>&1
code=$?
measured=$(grep -m 1 '^MEASURED' "$log")
if [ $code -ne 0 ] || [ -z "$measured" ]; then
    grep -m 5 -E 'ERROR|rror' "$log"
    fail "simulation ended with $code (see $log)"
fi
grep '^chain' "$log"
read -r _ _ passed _ total <<< "$measured"
verdict=PASS
[ "$passed" -eq 16 ] && [ "$total" -eq 16 ] || verdict=FAIL
echo "CHECK scan $passed 16 $verdict"
[ $verdict = PASS ]
