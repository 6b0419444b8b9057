#!/bin/bash
# Checks the reference model's FP32 add against the host's SSE add, then
# checks that a model with ties rounded away from zero is caught.
set -u
cd "$(dirname "$0")/../.."

build=build/tests/fp32
count=${FP32_COUNT:-4000000}
jobs=${FP32_JOBS:-4}
passed=0
failed=0

compile() {
    local dir=$1 package=$2
    rm -rf "$dir"
    mkdir -p "$dir"
    verilator --binary -j "$jobs" --top-module fp32_check -Wno-fatal -Mdir "$dir" \
        -o fp32_check "$package" tests/fp32/fp32_check.sv tests/fp32/fp32_hw.c \
        > "$dir/build.log" 2>&1
}

# MODEL AGAINST HARDWARE
if compile "$build/model" tb/trf_ref_pkg.sv; then
    "$build/model/fp32_check" +count="$count" > "$build/model.log" 2>&1
    grep -E "^(MISMATCH|fp32 add)" "$build/model.log"
    if grep -qx "FP32 CHECK PASS" "$build/model.log"; then
        passed=$((passed + 1))
    else
        echo "model disagrees with the hardware add"
        failed=$((failed + 1))
    fi
else
    echo "build failed, see $build/model/build.log"
    failed=$((failed + 1))
fi

# BROKEN MODEL MUST FAIL
mkdir -p "$build"
sed 's/round_up = (rest > half) || (rest == half \&\& mant\[0\]);/round_up = (rest >= half);/' \
    tb/trf_ref_pkg.sv > "$build/broken_pkg.sv"
if cmp -s tb/trf_ref_pkg.sv "$build/broken_pkg.sv"; then
    echo "rounding line not found, the broken model was not made"
    failed=$((failed + 1))
elif compile "$build/broken" "$build/broken_pkg.sv"; then
    "$build/broken/fp32_check" +count=100000 > "$build/broken.log" 2>&1
    if grep -qx "FP32 CHECK FAIL" "$build/broken.log"; then
        echo "broken model caught: $(grep -c MISMATCH "$build/broken.log") mismatches shown"
        passed=$((passed + 1))
    else
        echo "broken model was not caught"
        failed=$((failed + 1))
    fi
else
    echo "build failed, see $build/broken/build.log"
    failed=$((failed + 1))
fi

echo "fp32: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
