#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: gating_bad.sh NETLIST}
work=${CHECK_WORK:-build/trf/power/gating_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    if cmp -s "$netlist" "$work/$name.v"; then
        echo "bad input $name: could not be made from $netlist"
        status=1
        return
    fi
    python3 tests/power/gating.py "$work/$name.v" > "$work/$name.log" 2>&1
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

# UNKNOWN UNIT
# The first tag register of the load unit is renamed into a unit that does not exist.
perl -pe 'if (!$done && s/^(\s*(?:DFF|SDF)\w+ \\)u_load\.tag_mem\[/${1}u_cache.tag_mem[/) { $done = 1 }' \
    "$netlist" > "$work/unknown_unit.v"
expect_failure unknown_unit "lies in no known unit (u_cache)"

# FLOATING CLOCK
# The clock pin of the first flop moves to a net that nothing drives.
perl -0777 -pe 's/(\n\s*(?:DFF|SDF)\w+ [^;]*?\.CLK\()[^)]*\)/${1}clk_floating)/' "$netlist" > "$work/floating_clock.v"
expect_failure floating_clock "clock net clk_floating is driven by neither"

# CUT NETLIST
# The file ends halfway, inside an instance.
head -n "$(( $(wc -l < "$netlist") / 2 ))" "$netlist" > "$work/cut_netlist.v"
expect_failure cut_netlist "file ends early"

exit $status
