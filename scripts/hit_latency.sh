#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# hit_latency.sh  Validate hit latency from command queue read to completion
#                 queue write, on the RTL
# ---------------------------------------------------------------------------
# Usage: scripts/hit_latency.sh [LIMIT]
# Runs the testbench's hits run under tests/hit_latency_top.sv, which watches
# the two queues inside the design. LIMIT is the latency limit in core cycles,
# 8 by default (Mopti-PSE requirements).

set -u
cd "$(dirname "$0")/.."

work=build/scripts/hit_latency
list=$work/files.f
log=$work/hit_latency.log
limit=${1:-8}
mkdir -p "$work"

# File list from the design's description: RTL, macro and cell models,
# bench, probe
if ! python3 - design.json > "$list" <<'PY'
import json
import sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
PY
then
    echo "hit_latency: FAIL cannot read the design's file list"
    exit 1
fi
{
    ls models/*.sv
    scripts/cell_models.sh build/scripts/cells || exit 1
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
    echo tests/hit_latency_top.sv
} >> "$list" || { echo "hit_latency: FAIL cannot build the file list"; exit 1; }
while read -r file; do
    if [ ! -f "${file#-v }" ]; then
        echo "hit_latency: FAIL missing input $file"
        exit 1
    fi
done < "$list"

timeout 900 tools/sim.sh hit_latency_top "$list" +test=hits +hit_limit="$limit" > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
    echo "hit_latency: FAIL the simulation timed out, see $log"
    exit 1
fi

verdict=$(grep -E "^HIT_LATENCY (PASS|FAIL)" "$log" | tail -1)
if [ -z "$verdict" ]; then
    echo "hit_latency: FAIL the simulation did not finish (exit $status), see $log"
    exit 1
fi
if ! grep -q "^BENCH PASS" "$log"; then
    echo "hit_latency: FAIL the hits run of the bench did not pass (exit $status), ${verdict#HIT_LATENCY }, see $log"
    exit 1
fi
case "$verdict" in
    "HIT_LATENCY PASS"*)
        echo "hit_latency: PASS ${verdict#HIT_LATENCY PASS }"
        exit 0
        ;;
    *)
        echo "hit_latency: FAIL ${verdict#HIT_LATENCY FAIL }, see $log"
        exit 1
        ;;
esac
