#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

table=${1:?usage: units_bad.sh INSTANCES_TSV FINAL_NETLIST}
netlist=${2:?usage: units_bad.sh INSTANCES_TSV FINAL_NETLIST}
work=${CHECK_WORK:-build/trf/power/units_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    local bad_table=$3
    local bad_netlist=$4
    if cmp -s "$table" "$bad_table" && cmp -s "$netlist" "$bad_netlist"; then
        echo "bad input $name: could not be made from $table and $netlist"
        status=1
        return
    fi
    python3 tests/power/units.py "$bad_table" "$bad_netlist" > "$work/$name.log" 2>&1
    local code=$?
    if [ $code -eq 0 ]; then
        echo "bad input $name: script passed"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "bad input $name: script failed without '$message'"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 "$message" "$work/$name.log"))"
    fi
}

# DROPPED FLOP
# The first scan flop is missing from the power table.
awk -F '\t' '!done && $2 ~ /^SDF/ { done = 1; next } { print }' "$table" > "$work/dropped_flop.tsv"
expect_failure dropped_flop "netlist instances are missing from the power table" "$work/dropped_flop.tsv" "$netlist"

# UNPARSED FIGURE
# The total of the first SRAM reads n/a.
perl -pe 'if (!$done && /\tfakeregfile/) { s/\t[^\t]*$/\tn\/a\n/; $done = 1 }' "$table" > "$work/unparsed_figure.tsv"
expect_failure unparsed_figure "unparsed power figure" "$work/unparsed_figure.tsv" "$netlist"

# OTHER NETLIST
# The first hold buffer of the netlist is one size larger than in the table.
perl -pe 'if (!$done && s/^(\s*)BUFx2_(ASAP7_75t_\w+) hold/${1}BUFx4_$2 hold/) { $done = 1 }' \
    "$netlist" > "$work/other_netlist.v"
expect_failure other_netlist "in the power table and BUFx4" "$table" "$work/other_netlist.v"

exit $status
