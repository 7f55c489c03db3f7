#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco1_release_bench.sh  ECO 1 immutable run on the release RTL
# ---------------------------------------------------------------------------
# Usage: scripts/eco1_release_bench.sh [--patched]
# The patched testbench must fail its immutable run on release 1.1's RTL,
# and with --patched pass it on the patched RTL. Exit 0 when it does, 1 when
# it does not, and 2 when the bench cannot be built or run.

set -u
cd "$(dirname "$0")/.."

mode=release
case "${1:-}" in
    "") ;;
    --patched) mode=patched ;;
    *)
        echo "eco1_release_bench: FAIL unknown option $1"
        exit 2
        ;;
esac

work=build/scripts/eco1_release_bench/$mode
list=$work/files.f
build_log=$work/build.log
log=$work/immutable.log
rm -rf "$work"
mkdir -p "$work/source"

# Released sources with the bench patch, and the RTL patch for --patched
patches=eco/tb.patch
if [ "$mode" = patched ]; then
    patches="eco/rtl.patch eco/tb.patch"
fi
cp -r rtl tb "$work/source/" || { echo "eco1_release_bench: FAIL cannot copy rtl/ and tb/"; exit 2; }
for patch in $patches; do
    if [ ! -s "$patch" ]; then
        echo "eco1_release_bench: FAIL missing input $patch"
        exit 2
    fi
    if ! patch -p1 -s -N -d "$work/source" < "$patch" > "$work/patch.log" 2>&1; then
        echo "eco1_release_bench: FAIL $patch does not apply, see $work/patch.log"
        exit 2
    fi
done

# File list: macro models, kit cells, then the design's and the bench's files
# from the copy
{
    ls models/*.sv
    scripts/cell_models.sh "$work/cells"
    python3 - design.json "$work/source" <<'PY'
import json
import sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(f"{sys.argv[2]}/{name}" if name.startswith(("rtl/", "tb/")) else name)
PY
} > "$list" || { echo "eco1_release_bench: FAIL cannot build the file list"; exit 2; }

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module mopti_pse_tb --Mdir "$work/obj" -o bench -f "$list" > "$build_log" 2>&1; then
    echo "eco1_release_bench: FAIL the $mode bench does not build, see $build_log"
    exit 2
fi

# Verilator stops at the first $error unless its limit is raised, and every
# missed completion is wanted in the log
timeout 600 "$work/obj/bench" +test=immutable +verilator+error+limit+100000 > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
    echo "eco1_release_bench: FAIL the immutable run timed out, see $log"
    exit 2
fi

summary=$(grep -E '^IMMUTABLE [0-9]+ completions checked, [0-9]+ missed$' "$log" | tail -1)
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
if [ -z "$summary" ] || [ -z "$verdict" ]; then
    echo "eco1_release_bench: FAIL the immutable run did not finish (exit $status), see $log"
    exit 2
fi
checked=$(echo "$summary" | awk '{ print $2 }')
missed=$(echo "$summary" | awk '{ print $5 }')
errors=$(sed -n 's/^\([0-9]*\) errors$/\1/p' "$log" | tail -1)
errors=${errors:-0}
grep '^IMMUTABLE MISS ' "$log" | sed 's/^IMMUTABLE MISS /eco1_release_bench: missed /'

if [ "$mode" = release ]; then
    if [ "$verdict" = "BENCH FAIL" ] && [ "$missed" -gt 0 ]; then
        echo "eco1_release_bench: PASS release 1.1's RTL fails the immutable run, $missed of $checked completions missed, $errors errors"
        exit 0
    fi
    if [ "$verdict" = "BENCH PASS" ] && [ "$missed" -eq 0 ]; then
        echo "eco1_release_bench: FAIL release 1.1's RTL passes the immutable run ($checked completions), see $log"
        exit 1
    fi
    echo "eco1_release_bench: FAIL the run ended $verdict with $missed of $checked completions missed, so the failure is not the rule's, see $log"
    exit 2
fi

if [ "$verdict" = "BENCH PASS" ] && [ "$missed" -eq 0 ]; then
    echo "eco1_release_bench: PASS the patched RTL passes the immutable run, $checked completions checked"
    exit 0
fi
grep -m 5 '%Error' "$log"
echo "eco1_release_bench: FAIL the patched RTL fails the immutable run, $missed of $checked completions missed, $errors errors, see $log"
exit 1
