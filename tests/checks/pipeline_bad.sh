#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/trf/checks/pipeline_bad}
status=0

# Each case edits a copy of the RTL, drops the RTL's own depth assertions so
# that only the check can notice, and expects one figure over its bound.
expect_failure() {
    local name=$1
    local expected=$2
    local copy=$work/$name/rtl
    CHECK_WORK=$work/$name tests/checks/pipeline.sh "$copy" > "$work/$name.log" 2>&1
    local code=$?
    if [ $code -eq 0 ]; then
        echo "bad input $name: check passed"
        status=1
    elif ! grep -q "^$expected" "$work/$name.log"; then
        echo "bad input $name: check failed without '$expected'"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(grep -m 1 "^$expected" "$work/$name.log"))"
    fi
}

edit_copy() {
    local name=$1
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    python3 - "$work/$name/rtl/trf.sv" "$name" <<'PY'
import re, sys
path, name = sys.argv[1], sys.argv[2]
text = open(path).read()

def replace(old, new, count=1):
    global text
    if text.count(old) != count:
        sys.exit("edit %s: '%s' found %d times, expected %d" % (name, old.strip(), text.count(old), count))
    text = text.replace(old, new)

lines = [line for line in text.split("\n") if "assert property" not in line]
text = "\n".join(lines)

if name == "late_write":
    # Four more register stages between the lanes and both groups.
    replace("  // GROUPS\n", """  // GROUPS
  logic [584:0] write_delay [4];
  always_ff @(posedge clk) begin
    write_delay[0] <= {wb_valid, wb_addr, wb_data, wb_mask};
    for (int stage = 1; stage < 4; stage++) begin
      write_delay[stage] <= write_delay[stage - 1];
    end
  end
""")
    replace(".wb_valid    (wb_valid[0])", ".wb_valid    (write_delay[3][583])")
    replace(".wb_valid    (wb_valid[1])", ".wb_valid    (write_delay[3][584])")
    replace(".wb_addr     (wb_addr)", ".wb_addr     (write_delay[3][582:576])", 2)
    replace(".wb_data     (wb_data)", ".wb_data     (write_delay[3][575:64])", 2)
    replace(".wb_mask     (wb_mask)", ".wb_mask     (write_delay[3][63:0])", 2)
elif name == "late_a_port":
    # Two more register stages behind the A port registers.
    replace(".array_a_valid  (array_a_valid)", ".array_a_valid  (a_port_valid)")
    replace(".array_a_data   (array_a_data)", ".array_a_data   (a_port_data)")
    replace("  // ARRAY PORT\n", """  // ARRAY PORT
  logic         a_port_valid;
  logic [511:0] a_port_data;
  logic [512:0] a_delay [2];
  always_ff @(posedge clk) begin
    a_delay[0] <= {a_port_valid, a_port_data};
    a_delay[1] <= a_delay[0];
  end
  assign array_a_valid = a_delay[1][512];
  assign array_a_data = a_delay[1][511:0];
""")
open(path, "w").write(text)
PY
}

mkdir -p "$work"
for name in late_write late_a_port; do
    if ! edit_copy $name; then
        echo "bad input $name: the RTL copy could not be edited"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1
expect_failure late_write "CHECK pipeline_c_read_to_write 10 9 FAIL"
expect_failure late_a_port "CHECK pipeline_a_read_to_port 5 4 FAIL"
exit $status
