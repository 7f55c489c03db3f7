#!/bin/bash
# ---------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ---------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
steps=(function place own-checks floorplan floorplan-cases placed equivalence early place-900 floorplan-900 placed-900 early-900)
rm -rf build/ci/status
mkdir -p build/ci/status
for name in "${steps[@]}"; do
    rm -f "build/ci/$name.log"
done
started=$(date +%s)

# ---------------------------------------------------------------------------
# Cores
# ---------------------------------------------------------------------------

# Placement takes the flow's thread count, which is part of the layout's
# content hash and so is read here rather than set. The function step needs
# no layout, so on fifteen processors it starts at once on the seven that
# placement leaves (481 s with -j 7), and once placement ends, the checks of
# the placed design run on its processors in two lanes of four, the early
# sign-off in one and the rest in the other. The 900 MHz grade is placed on
# the function step's processors once that step ends, and its checks follow
# there. Below that the steps run one after the other, each on every
# processor.
cpus=($(python3 -c 'import os; print(" ".join(map(str, sorted(os.sched_getaffinity(0)))))'))
cores=${#cpus[@]}
layout_threads=$(sed -n 's/^NUM_CORES *:= *\([0-9][0-9]*\) *$/\1/p' Makefile)
if [ -z "$layout_threads" ] || [ "$cores" -eq 0 ]; then
    echo "ci: FAIL cannot read NUM_CORES from the Makefile or the processors of this run"
    exit 1
fi
function_least_jobs=7

join() {
    local IFS=,
    echo "$*"
}

all_cpus=$(join "${cpus[@]}")
place_cpus=$(join "${cpus[@]:0:layout_threads}")
if [ "$cores" -ge $((layout_threads + function_least_jobs)) ]; then
    side_by_side=1
    check_threads=$((layout_threads / 2))
    check_cpus=$(join "${cpus[@]:0:check_threads}")
    early_cpus=$(join "${cpus[@]:check_threads:check_threads}")
    function_cpus=$(join "${cpus[@]:layout_threads}")
    function_jobs=$((cores - layout_threads))
    echo "ci: $cores processors; the function step on $function_cpus with -j $function_jobs beside" \
        "placement on $place_cpus with $layout_threads threads, then the placed design's checks on" \
        "$check_cpus and the early sign-off on $early_cpus with SCRIPT_THREADS=$check_threads"
else
    side_by_side=0
    check_threads=$((cores < layout_threads ? cores : layout_threads))
    check_cpus=$all_cpus
    early_cpus=$all_cpus
    function_cpus=$all_cpus
    function_jobs=$cores
    echo "ci: $cores processors; every step on $all_cpus, one after the other"
fi

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# Each step writes its log to build/ci/NAME.log and its exit status, start
# and length to build/ci/status/NAME. A step that leaves no status failed.
step() {
    local name=$1
    shift
    local start status=0
    start=$(date +%s)
    echo "=== $name: $*"
    "$@" > "build/ci/$name.log" 2>&1 || status=$?
    local seconds=$(( $(date +%s) - start ))
    echo "$status $((start - started)) $seconds" > "build/ci/status/$name"
    if [ "$status" -eq 0 ]; then
        echo "ok    $name, $seconds s"
    else
        echo "FAIL  $name, $seconds s (build/ci/$name.log)"
    fi
    return "$status"
}

# A floorplan check that failed only on targets listed as open in
# signoff/pending, under the row given, is open: its log keeps the verdicts,
# CI prints them and does not count the step as passed. Any other failure,
# or a row that is missing, leaves the step failed.
open_if_listed() {
    local name=$1 row=$2
    shift 2
    read -r status offset seconds < "build/ci/status/$name"
    [ "$status" != 0 ] || return 0
    local targets=()
    for target in "$@"; do
        targets+=(--target "$target")
    done
    if scripts/listed_open.py "build/ci/$name.log" --pending signoff/pending --row "$row" "${targets[@]}" \
        > "build/ci/$name.open" 2>&1; then
        echo "open $offset $seconds" > "build/ci/status/$name"
        echo "OPEN  $name: $(cat "build/ci/$name.open")"
    else
        echo "FAIL  $name is not open: $(cat "build/ci/$name.open")"
    fi
}

# A step that needs the placed design fails unrun when placement failed,
# rather than building the layout once more.
placed_step() {
    local name=$1
    shift
    if [ "$placed" -eq 1 ]; then
        step "$name" "$@"
    else
        echo "FAIL  $name not run, because placement failed"
        echo "not-run 0 0" > "build/ci/status/$name"
    fi
}

# Function, from the sources
function_lane() {
    step function taskset -c "$function_cpus" \
        signoff run signoff/mopti_pse.toml -j "$function_jobs" --only lock,design,bench,coverage,mutants
}

# Checks of the placed design
check_lane() {
    # Own scripts fail on their bad inputs. CI builds no routed layout, so the
    # layout checks' cases take the placed DEF without wires.
    step own-checks taskset -c "$check_cpus" \
        env LAYOUT_DEF=build/flow/mopti_pse.place.def LAYOUT_SPEF=none scripts/test_scripts.sh

    # Placed design held to the floorplan, scan targets, legal places and
    # supplies. The outline is fixed by the specification's die area, and the
    # placed utilization over the check's ceiling is listed open.
    placed_step floorplan   taskset -c "$check_cpus" \
        make check-floorplan SCRIPT_THREADS="$check_threads"
    [ "$placed" -eq 0 ] || open_if_listed floorplan floorplan utilization
    placed_step floorplan-cases taskset -c "$check_cpus" \
        make test-floorplan-check SCRIPT_THREADS="$check_threads"
    placed_step placed      taskset -c "$check_cpus" \
        make check-placed test-placed-check SCRIPT_THREADS="$check_threads"

    # Placed netlist against the RTL
    placed_step equivalence taskset -c "$check_cpus" make equivalence SCRIPT_THREADS="$check_threads"
}

# Constraints and taps on the placed design
early_lane() {
    placed_step early taskset -c "$early_cpus" make early SCRIPT_THREADS="$check_threads"
}

# The 900 MHz grade: its placement, floorplan and placed-design checks and
# early sign-off, on the processors given
grade_lane() {
    local cpus=$1 threads=$2
    local grade_placed=0
    step place-900 taskset -c "$cpus" make GRADE=900 place && grade_placed=1
    if [ "$grade_placed" -eq 1 ]; then
        step floorplan-900 taskset -c "$cpus" make GRADE=900 check-floorplan SCRIPT_THREADS="$threads"
        open_if_listed floorplan-900 floorplan_900 utilization
        step placed-900    taskset -c "$cpus" make GRADE=900 check-placed SCRIPT_THREADS="$threads"
        step early-900     taskset -c "$cpus" make GRADE=900 early SCRIPT_THREADS="$threads"
    else
        for name in floorplan-900 placed-900 early-900; do
            echo "FAIL  $name not run, because the grade's placement failed"
            echo "not-run 0 0" > "build/ci/status/$name"
        done
    fi
}

# Layout through detailed placement
placed=0
if [ "$side_by_side" -eq 1 ]; then
    function_lane &
    function_pid=$!
    step place taskset -c "$place_cpus" make place && placed=1
    check_lane &
    check_pid=$!
    early_lane &
    early_pid=$!

    # The grade shares the synthesis that placement made, so it starts only
    # after both placement and the function step.
    wait "$function_pid"
    grade_lane "$function_cpus" "$function_jobs" &
    grade_pid=$!
    wait "$check_pid"
    wait "$early_pid"
    wait "$grade_pid"
else
    step place taskset -c "$place_cpus" make place && placed=1
    function_lane
    check_lane
    early_lane
    grade_lane "$all_cpus" "$check_threads"
fi

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

passed=0
failed=0
failures=()
opened=()
for name in "${steps[@]}"; do
    if [ ! -s "build/ci/status/$name" ]; then
        echo "not-run 0 0" > "build/ci/status/$name"
    fi
    read -r status offset seconds < "build/ci/status/$name"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        continue
    fi
    if [ "$status" = open ]; then
        opened+=("$name")
        echo "=== $name open: $(cat "build/ci/$name.open")"
        grep -E '^(PASS|FAIL) ' "build/ci/$name.log"
        continue
    fi
    failed=$((failed + 1))
    failures+=("$name")
    if [ -s "build/ci/$name.log" ]; then
        echo "=== $name failed, end of build/ci/$name.log"
        grep -v -E '^\[(INFO|WARNING) ' "build/ci/$name.log" | tail -n 40
    fi
done

echo "=== timings"
printf '%-12s %-7s %8s %8s\n' step result "start s" "time s"
for name in "${steps[@]}"; do
    read -r status offset seconds < "build/ci/status/$name"
    case $status in
        0)       result=ok ;;
        open)    result=open ;;
        not-run) result="not run" ;;
        *)       result=FAIL ;;
    esac
    printf '%-12s %-7s %8d %8d\n' "$name" "$result" "$offset" "$seconds"
done
echo "total        $(( $(date +%s) - started )) s"

echo "ci: $passed passed, ${#opened[@]} open, $failed failed"
if [ "${#opened[@]}" -ne 0 ]; then
    echo "open, listed in signoff/pending: ${opened[*]}"
fi
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
