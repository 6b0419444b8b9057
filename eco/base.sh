#!/bin/bash
# Rebuilds release 1.3's layout from its commit and checks it against the
# checksums recorded at that release:
#   eco/base.sh OUTPUT_FOLDER
# The commit's files are taken from this clone's history into
# OUTPUT_FOLDER/source, and its own flow builds them there at its fixed thread
# counts. The final database, DEF and netlist, and the stage databases that
# the checks read, are then under OUTPUT_FOLDER/source/build/trf.
set -u
cd "$(dirname "$0")/.."
root=$PWD

out=${1:?usage: eco/base.sh OUTPUT_FOLDER}
conf=${BASE_CONF:-eco/base.conf}
source "$conf" || { echo "base: $conf cannot be read"; exit 1; }
for name in BASE_RELEASE BASE_COMMIT BASE_DEF_SHA256 BASE_NETLIST_SHA256; do
    [ -n "${!name:-}" ] || { echo "base: $conf gives no $name"; exit 1; }
done

# SOURCE
if ! git rev-parse --git-dir >/dev/null 2>&1; then
    echo "base: $root is not a git clone, so release $BASE_RELEASE's commit cannot be read"
    exit 1
fi
if ! git cat-file -e "$BASE_COMMIT^{commit}" 2>/dev/null && [ "$(git rev-parse --is-shallow-repository)" = true ]; then
    echo "base: shallow clone, fetching the history"
    git fetch -q --unshallow || true
fi
if ! git cat-file -e "$BASE_COMMIT^{commit}" 2>/dev/null; then
    echo "base: commit $BASE_COMMIT (release $BASE_RELEASE) is not in this clone's history"
    exit 1
fi

mkdir -p "$out"
source_dir=$out/source
if [ ! -f "$source_dir/.commit" ] || [ "$(cat "$source_dir/.commit")" != "$BASE_COMMIT" ]; then
    rm -rf "$source_dir"
    mkdir -p "$source_dir"
    git archive "$BASE_COMMIT" | tar -x -C "$source_dir" || { echo "base: git archive $BASE_COMMIT failed"; exit 1; }
    echo "$BASE_COMMIT" > "$source_dir/.commit"
fi

# LAYOUT
# Release 1.3's own make rules; its stamps redo only what is missing. Nothing
# of a calling make or flow may reach them.
unset FLOW_BUILD FLOW_NETLIST FLOW_SDC ECO_BASE ECO_PATCH MAKEFLAGS MFLAGS MAKELEVEL
final=$source_dir/build/trf/final
echo "base: building release $BASE_RELEASE ($BASE_COMMIT) in $source_dir"
make -C "$source_dir" build/trf/final/trf.def build/trf/final/trf.v || { echo "base: release $BASE_RELEASE's flow failed"; exit 1; }
for file in trf.def trf.v trf.odb; do
    [ -f "$final/$file" ] || { echo "base: $final/$file was not written"; exit 1; }
done

# CHECKSUMS
status=0
check() {
    local file=$1 expected=$2 actual
    actual=$(sha256sum "$file" | cut -d' ' -f1)
    if [ "$actual" = "$expected" ]; then
        echo "base: $(basename "$file") sha256 $actual matches release $BASE_RELEASE"
    else
        echo "base: $(basename "$file") sha256 $actual differs from release $BASE_RELEASE's $expected"
        status=1
    fi
}
check "$final/trf.def" "$BASE_DEF_SHA256"
check "$final/trf.v" "$BASE_NETLIST_SHA256"
exit $status
