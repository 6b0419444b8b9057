#!/bin/bash
# Bad inputs that the rebuild of release 1.3 and the metal ECO stage must
# reject: tests/eco/bad.sh BASE_FOLDER
set -u
cd "$(dirname "$0")/../.."

base=${1:?usage: tests/eco/bad.sh BASE_FOLDER}
work=${CHECK_WORK:?CHECK_WORK must name a scratch folder}
pnr=${PNR:?PNR must give the place and route command}
rm -rf "$work" && mkdir -p "$work" || exit 1
status=0

expect_failure() {
    local name=$1 message=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local code=$?
    if [ $code -eq 0 ]; then
        echo "bad input $name: passed, expected a failure"
        status=1
    elif ! grep -qF -- "$message" "$work/$name.log"; then
        echo "bad input $name: failed without '$message'"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 -F -- "$message" "$work/$name.log" | sed 's/^ *//'))"
    fi
}

# RELEASE 1.3'S CHECKSUM
# One digit of the recorded DEF checksum changes; the build is reused.
sed 's/^\(BASE_DEF_SHA256=.\{9\}\)./\1x/' eco/base.conf > "$work/base.conf"
if cmp -s eco/base.conf "$work/base.conf"; then
    echo "bad input checksum: could not be made"
    status=1
else
    expect_failure checksum "differs from release 1.3's" env BASE_CONF="$work/base.conf" eco/base.sh "$base"
fi

# METAL ECO
# A gate drives a net that keeps its own driver, and a moved pin names a net
# that it is not on.
patch=eco/zeroall.tcl
start=$base/source/build/trf/final/trf.odb
sed 's/^\( *port_clear  *INVx3  *{A port_clear_n}  *\)u_op_queue._1039_/\1u_op_queue._1042_/' "$patch" > "$work/two_drivers.tcl"
expect_failure two_drivers "net u_op_queue._1042_ has 2 drivers" \
    env FLOW_BUILD="$work/two_drivers" ECO_BASE="$start" ECO_PATCH="$work/two_drivers.tcl" $pnr flow/metal_eco.tcl
sed 's/^\( *u_op_queue.u_shape_gate._02_ *A2 *\)u_op_queue._0431_/\1u_op_queue._0430_/' "$patch" > "$work/wrong_net.tcl"
expect_failure wrong_net "u_op_queue.u_shape_gate._02_/A2 is not on u_op_queue._0430_" \
    env FLOW_BUILD="$work/wrong_net" ECO_BASE="$start" ECO_PATCH="$work/wrong_net.tcl" $pnr flow/metal_eco.tcl

exit $status
