#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: vt_mix_bad.sh NETLIST}
work=${CHECK_WORK:-build/trf/power/vt_mix_bad}
lef_dir=platforms/asap7/lef
lef_name=asap7sc7p5t_28_%s_1x_220121a.lef
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    local flow_home=$3
    local bad_netlist=$4
    FLOW_HOME=$flow_home python3 tests/power/vt_mix.py "$bad_netlist" > "$work/$name.log" 2>&1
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

# Each bad library is the kit's three LEFs in a folder of its own with the RVT one changed.
bad_library() {
    local name=$1
    local script=$2
    mkdir -p "$work/$name/$lef_dir"
    for flavour in L SL; do
        ln -sf "$FLOW_HOME/$lef_dir/$(printf "$lef_name" "$flavour")" "$work/$name/$lef_dir/"
    done
    local rvt="$(printf "$lef_name" R)"
    perl -pe "$script" "$FLOW_HOME/$lef_dir/$rvt" > "$work/$name/$lef_dir/$rvt"
    if cmp -s "$FLOW_HOME/$lef_dir/$rvt" "$work/$name/$lef_dir/$rvt"; then
        echo "bad input $name: could not be made from $rvt"
        status=1
    fi
}

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set"
    exit 1
fi

# UNKNOWN CELL
# The first standard cell of the netlist becomes a size that the kit lacks.
perl -pe 'if (!$done && s/^(\s*)(\w+?)_ASAP7_75t_(R|L|SL) /${1}${2}x9_ASAP7_75t_$3 /) { $done = 1 }' \
    "$netlist" > "$work/unknown_cell.v"
expect_failure unknown_cell "is in none of the cell LEFs" "$FLOW_HOME" "$work/unknown_cell.v"

# MISSING SIZE
# The first cell of the RVT library loses its SIZE.
bad_library missing_size 'if (!$done && /^\s*SIZE /) { $seen++; if ($seen == 2) { $_ = ""; $done = 1 } }'
expect_failure missing_size "has no SIZE" "$work/missing_size" "$netlist"

# UNKNOWN STATEMENT
# A property line that the script does not read is added to the first cell.
bad_library unknown_statement 'if (!$done && /^MACRO /) { $_ .= "  PROPERTY LEF58_EDGETYPE \"RIGHT GAP\" ;\n"; $done = 1 }'
expect_failure unknown_statement "unparsed line 'PROPERTY" "$work/unknown_statement" "$netlist"

exit $status
