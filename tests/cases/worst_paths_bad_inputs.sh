#!/bin/sh
# ---------------------------------------------------------------------------
# worst_paths_bad_inputs.sh  Worst path report on inputs it must refuse
# ---------------------------------------------------------------------------
# Usage: worst_paths_bad_inputs.sh LAYOUT_FOLDER PARASITICS WORK_FOLDER LAYOUT_COMMAND..

set -u
layout=$1
parasitics=$2
work=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../scripts/worst_paths.tcl
rm -rf "$work"
mkdir -p "$work"
status=0

# Runs the report on one set of parasitics, which must fail with the line given
refuse() {
    name=$1
    folder=$2
    expected=$3
    shift 3
    if LAYOUT_NETLIST="$layout/6_final.v" LAYOUT_DEF="$layout/6_final.def" PARASITICS="$folder" \
        REPORTS="$work/$name" "$@" "$script" > "$work/$name.log" 2>&1; then
        echo "FAIL  the report passed with $name"
        status=1
    elif grep -q "^worst_paths: FAIL .*$expected" "$work/$name.log"; then
        echo "PASS  $name refused: $(grep '^worst_paths: FAIL' "$work/$name.log" | cut -c1-200)"
    else
        echo "FAIL  the report failed on $name for another reason, see $work/$name.log"
        status=1
    fi
}

# Fast corner's parasitics missing
mkdir -p "$work/slow_only"
ln -s "$parasitics/SS.spef" "$work/slow_only/SS.spef"
refuse missing_spef "$work/slow_only" "FF.spef are missing" "$@"

# Both files cut after their third net. The parser takes such a file
# without a word, so the report must find the nets left bare.
mkdir -p "$work/cut"
for process in SS FF; do
    awk '{ print } /^\*END/ && ++nets == 3 { exit }' "$parasitics/$process.spef" > "$work/cut/$process.spef"
done
refuse cut_spef "$work/cut" "drivers with loads have no parasitics" "$@"

exit $status
