#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: netlist_bad.sh NETLIST SPEF}
spef=${2:?usage: netlist_bad.sh NETLIST SPEF}
work=${CHECK_WORK:-build/trf/checks/views/netlist_bad}
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1
    local message=$2
    shift 2
    python3 tests/views/netlist.py "$@" > "$work/$name.log" 2>&1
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

# CHANGED NETLIST
# The first XOR2x2 of the delivered copy becomes an XNOR2x2.
sed '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' "$netlist" > "$work/changed.v"
if cmp -s "$netlist" "$work/changed.v"; then
    echo "bad input changed_netlist: no XOR2x2 to change in $netlist"
    exit 1
fi
expect_failure changed_netlist "^netlist: the files part at byte" "$work/changed.v" "$netlist" "$spef"

# LOST NET
# The parasitics of the first net with a driver and a load are dropped.
if ! python3 - "$spef" "$work/lost_net.spef" "$work/lost_net.name" <<'PY'
import re, sys
source, copy, record = sys.argv[1:]
names = {}
dropping = None
with open(source) as lines, open(copy, "w") as out:
    for line in lines:
        mapped = re.match(r"\*(\d+) (\S+)$", line)
        if mapped and dropping is None:
            names["*" + mapped.group(1)] = mapped.group(2)
        if line.startswith("*D_NET") and dropping is None:
            dropping = line.split()[1]
            open(record, "w").write(re.sub(r"\\(.)", r"\1", names.get(dropping, dropping)) + "\n")
        if dropping and dropping is not True:
            if line.startswith("*END"):
                dropping = True
            continue
        out.write(line)
if dropping is not True:
    sys.exit("no *D_NET in %s" % source)
PY
then
    echo "bad input lost_net: could not be made from $spef"
    exit 1
fi
lost=$(cat "$work/lost_net.name")
expect_failure lost_net "^missing: ${lost//\[/\\[} " "$netlist" "$netlist" "$work/lost_net.spef"
exit $status
