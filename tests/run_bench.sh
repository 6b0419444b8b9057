#!/bin/bash
# Runs every bench run of design.json in Verilator at one lane count:
#   tests/run_bench.sh [4|8|16]
# The bench may not override parameters, so the RTL is copied and the
# default of LANES is changed in the copy. BENCH_DIR moves the copy, the
# build and the logs out of build/bench.
set -u
cd "$(dirname "$0")/.."

lanes=${1:-16}
design=${DESIGN_JSON:-design.json}
jobs=${BENCH_JOBS:-4}
work=${BENCH_DIR:-build/bench}/lanes$lanes
kit_cells=${KIT_CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

case "$lanes" in
    4|8|16) ;;
    *) echo "LANES must be 4, 8 or 16, not $lanes"; exit 2 ;;
esac
if [ ! -f "$design" ]; then
    echo "$design not found"
    exit 1
fi

# SOURCES
rm -rf "$work"
mkdir -p "$work"
python3 - "$design" "$work" <<'EOF' || exit 1
import glob, json, sys, tomllib
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]

# macro models named by the sign-off configurations
models = []
for config in sorted(glob.glob("signoff/*.toml")):
    with open(config, "rb") as handle:
        for macro in tomllib.load(handle).get("macro", []):
            models += [path for path in macro.get("model", []) if path not in models]

def local(path):
    return work + "/" + path if path.startswith("rtl/") else path
with open(work + "/sources.f", "w") as out:
    for path in design.get("inc") or []:
        out.write("+incdir+%s\n" % local(path))
    for path in bench.get("inc") or []:
        out.write("+incdir+%s\n" % path)
    for name in design.get("defines") or []:
        out.write("+define+%s\n" % name)
    for name in bench.get("defines") or []:
        out.write("+define+%s\n" % name)
    listed = []
    for path in design["files"] + models + bench["files"]:
        if path not in listed:
            listed.append(path)
            out.write(local(path) + "\n")
with open(work + "/plusargs", "w") as out:
    for entry in bench["plusargs"]:
        out.write(entry + "\n")
with open(work + "/settings", "w") as out:
    out.write("top=%s\n" % bench["top"])
    out.write("timescale=%s\n" % (bench.get("timescale") or "1ns/1ps"))
    out.write("period=%s\n" % design["clocks"][0]["period_ns"])
EOF
top=$(sed -n 's/^top=//p' "$work/settings")
timescale=$(sed -n 's/^timescale=//p' "$work/settings")
period=$(sed -n 's/^period=//p' "$work/settings")

cp -r rtl "$work/rtl"
sed -i -E "s/(parameter int LANES = )[0-9]+/\1$lanes/" "$work"/rtl/*.sv
if ! grep -q "parameter int LANES = $lanes" "$work/rtl/trf.sv"; then
    echo "no default of LANES found in rtl/trf.sv"
    exit 1
fi

# BUILD
for cells in "$kit_cells"/asap7sc7p5t_*.v; do
    echo "-v $cells" >> "$work/sources.f"
done
if ! verilator --binary --timing -j "$jobs" --top-module "$top" --timescale "$timescale" -Wno-fatal \
        -Wno-lint -Wno-style -Mdir "$work/obj" -o bench -f "$work/sources.f" > "$work/build.log" 2>&1; then
    grep -m 20 "%Error" "$work/build.log"
    echo "bench build failed, see $work/build.log"
    exit 1
fi

# RUNS
passed=0
failed=0
index=0
start=$(date +%s.%N)
while IFS= read -r entry; do
    index=$((index + 1))
    log="$work/run$index.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$work/obj/bench" $entry +lanes="$lanes" +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figure=$(grep -m 1 '^FIGURE' "$log")
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf '%-32s pass %6.2f s %s\n' "$entry" "$seconds" "$figure"
    else
        failed=$((failed + 1))
        printf '%-32s FAIL %6.2f s %s (see %s)\n' "$entry" "$seconds" "$figure" "$log"
        grep -m 5 -E '^ERROR|%Error|Assertion' "$log" | sed 's/^/    /'
    fi
done < "$work/plusargs"
total=$(echo "$(date +%s.%N) - $start" | bc)

if [ $index -eq 0 ]; then
    echo "design.json lists no bench runs"
    exit 1
fi
printf 'all runs at LANES=%s: %.1f s\n' "$lanes" "$total"
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
