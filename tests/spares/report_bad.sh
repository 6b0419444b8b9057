#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

def=${1:?usage: report_bad.sh LAYOUT.def spares.csv settings.tcl}
record=${2:?usage: report_bad.sh LAYOUT.def spares.csv settings.tcl}
settings=${3:?usage: report_bad.sh LAYOUT.def spares.csv settings.tcl}
work=${CHECK_WORK:?CHECK_WORK must name a scratch folder}
rm -rf "$work" && mkdir -p "$work" || exit 1
trap 'rm -f "$work"/*.def' EXIT
status=0

# SPARES_USED names the spares that a metal-only change took, if any.
used=${SPARES_USED:-}

run_report() {
    python3 tests/spares/report.py "$2" "$3" "$settings" "$work/$1.rpt" ${5:-$used} > "$work/$1.log" 2>&1
}

expect_failure() {
    local name=$1
    local message=$2
    run_report "$name" "$3" "$4" "" "${5:-}"
    local code=$?
    if [ $code -ne 1 ]; then
        echo "bad input $name: report ended with $code, expected 1"
        status=1
    elif ! grep -qF -- "$message" "$work/$name.log"; then
        echo "bad input $name: report failed without '$message'"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 -F -- "$message" "$work/$name.log" | sed 's/^ *//'))"
    fi
}

# BASE COPY
# The DEF without its supply nets and routing, which the report does not read. It must pass, or the
# rejections below could have another cause.
awk '/^SPECIALNETS / { skip = 1 } !skip && /^NETS / { nets = 1 } /^END NETS/ { nets = 0 }
     skip { if (/^END SPECIALNETS/) skip = 0; next }
     nets && routing { if (/;$/) routing = 0; next }
     nets && (at = index($0, " + ")) { print substr($0, 1, at - 1) " ;"; routing = !/;$/; next }
     { print }' "$def" > "$work/base.def"
if ! run_report base "$work/base.def" "$record"; then
    echo "base copy: the report fails on the unchanged inputs, so the bad inputs prove nothing"
    tail -n 5 "$work/base.log"
    exit 1
fi
echo "base copy: passes"

flop=$(awk -F, '$3 == "sdfh" { print $2; exit }' "$record")
gate=$(awk -F, -v used="${used:-/dev/null}" 'BEGIN { while ((getline line < used) > 0) { split(line, field, ","); taken[field[1]] = 1 } }
    $3 == "nand2" && !($2 in taken) { print $2; exit }' "$record")
if [ -z "$flop" ] || [ -z "$gate" ]; then
    echo "no spare flop or NAND2 in $record"
    exit 1
fi

# MASTER
sed "s/^\( *- $flop\) SDFHx1_ASAP7_75t_R /\1 SDFHx2_ASAP7_75t_R /" "$work/base.def" > "$work/master.def"
expect_failure master "$flop: SDFHx2_ASAP7_75t_R in the DEF" "$work/master.def" "$record"

# MOVED
# The gate moves 2 um east.
awk -v name="$gate" '$2 == name && $1 == "-" { $7 += 2000; $0 = "    " $0 } { print }' "$work/base.def" \
    > "$work/moved.def"
expect_failure moved "$gate: moved" "$work/moved.def" "$record"

# CLUSTERS DROPPED
# The clusters of spare flops in reach of one op queue register leave the DEF and the record together.
dropped=$(python3 tests/spares/drop_clusters.py "$work/base.def" "$record" "$work/dropped.def" "$work/dropped.csv")
if [ -z "$dropped" ]; then
    echo "bad input dropped: could not be made"
    status=1
else
    echo "bad input dropped: ${dropped}"
    expect_failure dropped "${dropped%% *} (op queue): 0 flops" "$work/dropped.def" "$work/dropped.csv"
fi

# INPUT ON LOGIC
# The gate's input A leaves its tie net for the first logic net.
perl -pe "s/ \\( $gate A \\)//; \$nets = 1 if /^NETS /;
    if (\$nets && !\$done && s/^(\\s*- (?!spare_)\\S+) /\$1 ( $gate A ) /) { \$done = 1 }" \
    "$work/base.def" > "$work/logic.def"
expect_failure logic "$gate: pin A is on " "$work/logic.def" "$record"

# SPARE CLAIMED AS USED
# A spare that is still tied is listed as taken by a metal-only change.
printf 'spare,kind,gate,x_um,y_um\n%s,NAND2x1,claimed,0,0\n' "$gate" > "$work/claimed.csv"
expect_failure claimed "$gate: used by the metal ECO, output Y drives no net" "$work/base.def" "$record" "$work/claimed.csv"

# EMPTY RECORD
: > "$work/empty.csv"
expect_failure empty "no header line" "$work/base.def" "$work/empty.csv"

exit $status
