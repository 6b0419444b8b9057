#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

database=${1:?usage: bad.sh DATABASE STITCH_REPORT}
stitch_report=${2:?usage: bad.sh DATABASE STITCH_REPORT}
work=${CHECK_WORK:-build/trf/checks/scan_bad}
status=0
[ -n "${PNR:-}" ] || { echo "bad inputs: PNR names no layout tool"; exit 1; }

# GOOD CHAINS AND NETLIST
mkdir -p "$work/good"
# shellcheck disable=SC2086
CHECK_DB=$database CHECK_WORK=$work/good CHECK_STITCH_REPORT=$stitch_report timeout 600 $PNR tests/scan/chains.tcl \
    > "$work/good/chains.log" 2>&1 || { echo "bad inputs: the chains could not be traced (see $work/good/chains.log)"; exit 1; }

# Each case rewires the SI pin of one flop in a copy of the netlist.
edit_netlist() {
    local name=$1
    local chain=$2
    python3 - "$work/good/trf.v" "$work/good/chains.txt" "$work/$name.v" "$name" "$chain" <<'PY'
import re, sys
netlist, chains, copy, name, chain = sys.argv[1:6]
text = open(netlist).read()
text = re.sub(r"(?m)^ *(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text)
fields = next(line.split() for line in open(chains) if line.split()[0] == chain)
first, second = (field.replace("\\", "") for field in fields[3:5])

def si_span(flop):
    statement = re.search(r"\\%s \s*\((.*?)\);" % re.escape(flop), text, re.S)
    if statement is None:
        sys.exit("%s not found in the netlist" % flop)
    pin = re.search(r"\.SI\(([^()]*)\)", statement.group(1))
    if pin is None:
        sys.exit("%s has no SI pin" % flop)
    return statement.start(1) + pin.start(1), statement.start(1) + pin.end(1), pin.group(1)

if name == "cut_chain":
    # The chain's first flop shifts in a constant.
    start, end, _ = si_span(first)
    text = text[:start] + "1'b0" + text[end:]
else:
    # The second flop takes the first flop's scan input, one flop short.
    _, _, chain_input = si_span(first)
    start, end, _ = si_span(second)
    text = text[:start] + chain_input + text[end:]
open(copy, "w").write(text)
PY
}

expect_failure() {
    local name=$1
    local chain=$2
    if ! edit_netlist "$name" "$chain"; then
        echo "bad input $name: the netlist copy could not be edited"
        status=1
        return
    fi
    CHECK_WORK=$work/$name tests/scan/run.sh --simulate "$work/$name.v" "$work/good/chains.txt" > "$work/$name.log" 2>&1
    local code=$?
    local line
    line=$(grep -m 1 -E "^chain +$chain: .* [1-9][0-9]* mismatches" "$work/$name.log")
    if [ $code -eq 0 ]; then
        echo "bad input $name: check passed"
        status=1
    elif [ -z "$line" ] || ! grep -q '^CHECK scan 15 16 FAIL' "$work/$name.log"; then
        echo "bad input $name: check failed without blaming chain $chain alone"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($line)"
    fi
}

expect_failure cut_chain 5
expect_failure short_chain 9
exit $status
