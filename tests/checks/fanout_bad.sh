#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

good_def=${1:?usage: fanout_bad.sh DEF}
work=${CHECK_WORK:-build/trf/checks/fanout_bad}
pnr=${PNR:-openroad -no_init -no_splash -exit}
mkdir -p "$work"
status=0

# The first register with two copies is the victim of both edits.
python3 - "$good_def" "$work" <<'PY' || { echo "bad inputs could not be made from $good_def"; exit 1; }
import re, sys
good, work = sys.argv[1], sys.argv[2]
text = open(good).read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit("no NETS section")
statements = nets.group(1).split(";")
names = {}
for index, statement in enumerate(statements):
    fields = statement.split()
    if len(fields) > 1 and fields[0] == "-":
        names[fields[1]] = index
victim = next((name[:-len("_clone1_qn")] for name in names
               if name.endswith("_clone1_qn") and name[:-len("_clone1_qn")] + "_clone2_qn" in names), None)
if victim is None:
    sys.exit("no register with two copies")
with open(work + "/victim", "w") as out:
    out.write(victim.replace("\\", "") + "\n")

# MERGED COPIES
# The second copy's loads move onto the first copy's net.
first = statements[names[victim + "_clone1_qn"]]
second = statements[names[victim + "_clone2_qn"]]
pins = re.findall(r"\( (\S+) (\S+) \)", second)
driver = "( %s_clone2 QN )" % victim
moved = " ".join("( %s %s )" % pin for pin in pins if "( %s %s )" % pin != driver)
head, _, tail = first.partition(" + USE")
statements[names[victim + "_clone1_qn"]] = head + "\n      " + moved + (" + USE" + tail if tail else "")
statements[names[victim + "_clone2_qn"]] = re.sub(r"\(.*\)", driver, second, flags=re.S)
merged = text[:nets.start(1)] + ";".join(statements) + text[nets.end(1):]
open(work + "/merged_copies.def", "w").write(merged)

# FAR COPY
# The first copy moves to the other end of the die, away from its loads.
width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- %s_clone1 \S+ \+ PLACED \( )(\d+) (\d+)( \))" % re.escape(victim), re.M)
match = pattern.search(text)
if not match:
    sys.exit("no placed copy %s_clone1" % victim)
x = int(match.group(2))
far = width - 2000 if x < width // 2 else 2000
open(work + "/far_copy.def", "w").write(text[:match.start()] + match.group(1) + "%d %s" % (far, match.group(3))
                                        + match.group(4) + text[match.end():])
PY
victim=$(cat "$work/victim")

expect_failure() {
    local name=$1
    local column=$2
    local limit=$3
    # shellcheck disable=SC2086
    CHECK_DEF=$work/$name.def timeout 600 $pnr tests/checks/fanout.tcl > "$work/$name.log" 2>&1
    local code=$?
    local line
    line=$(awk -v register="${victim}_clone1" -v column="$column" -v limit="$limit" '
      { name = $1; gsub(/\\/, "", name) }
      name == register && $column + 0 > limit + 0 { print; exit }' "$work/$name.log")
    if [ $code -eq 0 ]; then
        echo "bad input $name: check passed"
        status=1
    elif [ -z "$line" ]; then
        echo "bad input $name: check failed without reporting ${victim}_clone1 over $limit"
        tail -n 5 "$work/$name.log"
        status=1
    else
        echo "bad input $name: rejected ($(echo "$line" | tr -s ' '))"
    fi
}

expect_failure merged_copies 2 32
expect_failure far_copy 4 150
exit $status
