#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# own_checks.sh  Every own check on one routed layout
# ---------------------------------------------------------------------------
# Usage: scripts/own_checks.sh DEF NETLIST SPEF PLACED_DEF [SCAN_CHAINS_REPORT]
# LIMITS, CONSTRAINTS and GRADE select a speed grade, release 1.0's by default;
# SOURCE_COPY a patched copy of rtl/ and tb/ for the simulations.

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "Usage: scripts/own_checks.sh DEF NETLIST SPEF PLACED_DEF [SCAN_CHAINS_REPORT]"
    echo "own_checks: FAIL wrong arguments"
    exit 1
fi

# Inputs
layout_def=$(realpath -m -- "$1")
netlist=$(realpath -m -- "$2")
spef=$(realpath -m -- "$3")
placed_def=$(realpath -m -- "$4")
scan_report=""
if [ $# -eq 5 ]; then
    scan_report=$(realpath -m -- "$5")
fi
out=$(realpath -m -- "${OWN_CHECKS_OUT:-build/own_checks}")
if ! mkdir -p "$out"; then
    echo "own_checks: FAIL cannot make the output folder $out"
    exit 1
fi
rm -f "$out/summary.txt"

# Limits and mode constraints of the grade, found in the real repository
# when this script runs from a tree of links
repository=$(dirname "$(readlink -f scripts)")
LIMITS=${LIMITS:-signoff/mopti_pse.limits.toml}
[[ "$LIMITS" = /* ]] || LIMITS=$repository/$LIMITS
CONSTRAINTS=${CONSTRAINTS:-$repository/constraints}
[[ "$CONSTRAINTS" = /* ]] || CONSTRAINTS=$repository/$CONSTRAINTS
GRADE=${GRADE:-}
SOURCE_COPY=${SOURCE_COPY:-}
if [ -n "$SOURCE_COPY" ] && { [ ! -d "$SOURCE_COPY/rtl" ] || [ ! -d "$SOURCE_COPY/tb" ]; }; then
    echo "own_checks: FAIL the source copy $SOURCE_COPY has no rtl/ or tb/"
    exit 1
fi
[ -n "$SOURCE_COPY" ] && echo "own_checks: the simulations read rtl/ and tb/ of $SOURCE_COPY"
if [ ! -f "$LIMITS" ]; then
    echo "own_checks: FAIL no limits file $LIMITS"
    exit 1
fi
for mode in func shift bist; do
    if [ ! -f "$CONSTRAINTS/$mode.sdc" ]; then
        echo "own_checks: FAIL no $mode.sdc in the constraints folder $CONSTRAINTS"
        exit 1
    fi
done

# Three processors for the whole run. The clock check starts four sessions,
# and the IR map and the power analysis ask for four threads, so the pin
# rather than their options holds the run to three.
threads=3
parallel=3
cpus=${OWN_CHECKS_CPUS:-$(python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:3])))')}
if ! taskset -cp "$cpus" $$ > /dev/null; then
    echo "own_checks: FAIL cannot pin the run to processors '$cpus'"
    exit 1
fi
pinned=$(python3 -c 'import os; print(len(os.sched_getaffinity(0)))')
if [ "$pinned" -gt "$threads" ]; then
    echo "own_checks: FAIL processors '$cpus' are $pinned, more than $threads"
    exit 1
fi

echo "own_checks: layout $layout_def"
echo "own_checks: netlist $netlist, parasitics $spef"
echo "own_checks: placed design $placed_def, scan chain report ${scan_report:-none}"
echo "own_checks: results in $out, processors $cpus"
echo "own_checks: limits $LIMITS, constraints $CONSTRAINTS"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The shell scripts keep their work in build/scripts of the tree they run
# from, so each of them runs from a tree of links in its own folder, which
# keeps runs and checks side by side apart.
# For a layout with ECO 1, SOURCE_COPY names the patched copy: the checks
# that simulate then read its rtl/ and tb/ in place of the released ones.
link_tree() {
    local tree=$1
    mkdir -p "$tree/build"
    for item in constraints design.json flow models scripts tests tools; do
        ln -s "$root/$item" "$tree/$item"
    done
    for item in rtl tb; do
        ln -s "${SOURCE_COPY:-$root}/$item" "$tree/$item"
    done
}

check_slvt_share() {
    "$root/scripts/slvt_share.py" "$netlist"
}

check_clock_skew() {
    LAYOUT_DEF=$layout_def LAYOUT_SPEF=$spef SDC_DIR=$CONSTRAINTS MODES="func shift bist" RESULT_DIR=$1 \
        openroad -no_init -threads 1 -exit "$root/scripts/clock_skew.tcl"
}

check_floorplan() {
    DEF=$placed_def CONFIG=$root/flow/config.mk \
        openroad -no_init -threads "$threads" -exit "$root/scripts/check_floorplan.tcl"
}

check_virus_power() {
    link_tree "$1/tree"
    "$1/tree/scripts/activity_power.sh" "$netlist" "$spef" virus "$1/virus"
}

check_workload_power() {
    link_tree "$1/tree"
    "$1/tree/scripts/activity_power.sh" "$netlist" "$spef" workload "$1/workload"
}

check_power_ratio() {
    "$root/scripts/power_ratio.py" "$out/virus_power/virus.power.rpt" "$out/workload_power/workload.power.rpt"
}

check_ir_map() {
    "$root/scripts/ir_map.py" "$layout_def" "$out/virus_power/virus.instances.rpt" \
        --map "$1/ir_map.png" --work "$1/work"
}

check_ir_budget() {
    "$root/scripts/ir_budget.py" "$layout_def" --cell-power "$out/virus_power/virus.instances.rpt"
}

check_scan_shift() {
    link_tree "$1/tree"
    "$1/tree/scripts/scan_shift.sh" "$netlist" ${scan_report:+"$scan_report"}
}

check_xprop_rtl() {
    link_tree "$1/tree"
    "$1/tree/scripts/xprop.sh" rtl
}

check_xprop_netlist() {
    link_tree "$1/tree"
    "$1/tree/scripts/xprop.sh" "$netlist"
}

check_hit_latency() {
    link_tree "$1/tree"
    "$1/tree/scripts/hit_latency.sh"
}

check_route_overflow() {
    "$root/scripts/route_overflow.py" "${GRT_LOG:-}"
}

export root out layout_def netlist spef placed_def scan_report threads GRT_LOG LIMITS CONSTRAINTS GRADE SOURCE_COPY
export -f link_tree check_slvt_share check_clock_skew check_floorplan check_virus_power check_workload_power \
    check_power_ratio check_ir_map check_ir_budget check_scan_shift check_xprop_rtl check_xprop_netlist check_hit_latency \
    check_route_overflow

# Report order, and the line of each script's verdict
checks=(slvt_share clock_skew floorplan virus_power workload_power power_ratio ir_map ir_budget scan_shift
        xprop_rtl xprop_netlist hit_latency route_overflow)
declare -A verdict_tag=(
    [slvt_share]="slvt_share:"         [clock_skew]="clock_skew:"         [floorplan]="Floorplan check:"
    [virus_power]="activity_power:"    [workload_power]="activity_power:" [power_ratio]="power_ratio:"
    [ir_map]="ir_map:"                 [ir_budget]="ir_budget:"           [scan_shift]="scan_shift:"
    [xprop_rtl]="xprop:"               [xprop_netlist]="xprop:"           [hit_latency]="hit_latency:"
    [route_overflow]="route_overflow:"
)
declare -A needs=([power_ratio]="virus_power workload_power" [ir_map]=virus_power [ir_budget]=virus_power)

# A grade keeps the floorplan that the bump budget planned for release 1.0,
# so its drop map decides and the budget is run for its figures only. Each
# check that is not judged names the start of its figures' line.
declare -A unjudged=()
[ -n "$GRADE" ] && unjudged[ir_budget]="worst bump "

# The power runs start first, since three checks wait on the virus run and
# together they take the longest.
start_order=(virus_power workload_power floorplan slvt_share scan_shift xprop_rtl xprop_netlist hit_latency
             clock_skew ir_map ir_budget power_ratio route_overflow)
timeout_s=${OWN_CHECKS_TIMEOUT_S:-10800}

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

declare -A status=() figure=() began=() running=()
failed=()

record() {
    local name=$1 verdict=$2 text=$3
    status[$name]=$verdict
    figure[$name]=$text
    [ "$verdict" = PASS ] || [ "$verdict" = INFO ] || failed+=("$name")
    printf '%-5s %-15s %s\n' "$verdict" "$name" "$text"
}

# A check left unrun fails, unless it is not judged
unrun_verdict() {
    if [ -n "${unjudged[$1]:-}" ]; then
        echo INFO
    else
        echo FAIL
    fi
}

# A check passes on exit status 0 with its script's PASS line; anything else,
# a crash or a time-out among them, is a failure. A check that is not judged
# is listed as INFO once its script has given its figures.
judge() {
    local name=$1 code=$2
    local log=$out/$name/$name.log
    local tag=${verdict_tag[$name]}
    local seconds=$(( $(date +%s) - ${began[$name]} ))
    local passed=""
    local failure=""
    if [ "$name" = floorplan ]; then
        if grep -qx "Floorplan check: all targets met" "$log"; then
            passed=$(grep -E "^PASS +(outline|utilization) " "$log" | sed -E 's/^PASS +//; s/  +/ /g' | paste -sd ';' | sed 's/;/; /g')
        fi
        failure=$(grep -E "^FAIL " "$log" | sed -E 's/^FAIL +//; s/  +/ /g' | paste -sd ';' | sed 's/;/; /g')
    else
        passed=$(grep -E "^$tag PASS" "$log" | tail -1 | sed "s/^$tag PASS //")
        failure=$(grep -E "^$tag FAIL" "$log" | tail -1 | sed "s/^$tag FAIL //")
    fi
    local figures=${passed:-$failure}
    if [ -n "${unjudged[$name]:-}" ] && [[ "$figures" == "${unjudged[$name]}"* ]] \
        && [ "$code" -ne 124 ] && [ "$code" -ne 137 ]; then
        record "$name" INFO "not judged: $figures ($seconds s)"
    elif [ "$code" -eq 0 ] && [ -n "$passed" ]; then
        record "$name" PASS "$passed ($seconds s)"
    elif [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
        record "$name" FAIL "timed out after $seconds s, see $log"
    elif [ -n "$failure" ]; then
        record "$name" FAIL "$failure ($seconds s, $log)"
    else
        record "$name" FAIL "ended with exit $code and no verdict after $seconds s, see $log"
    fi
}

start() {
    local name=$1
    local folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    began[$name]=$(date +%s)
    ( cd "$folder" && exec timeout -k 60 "$timeout_s" bash -c "check_$name \"\$1\"" check "$folder" ) \
        > "$folder/$name.log" 2>&1 &
    running[$!]=$name
}

stop_running() {
    for pid in "${!running[@]}"; do
        kill -TERM "$pid" 2> /dev/null
    done
    echo "own_checks: FAIL stopped with ${#running[@]} checks running"
    exit 1
}
trap stop_running INT TERM

# ---------------------------------------------------------------------------
# Run, three checks at a time
# ---------------------------------------------------------------------------

# OWN_CHECKS_ONLY reruns a choice of checks. The others count as failed,
# since the layout has not passed them in this run.
started_at=$(date +%s)
pending=()
for name in "${start_order[@]}"; do
    if [ -n "${OWN_CHECKS_ONLY:-}" ] && [[ " $OWN_CHECKS_ONLY " != *" $name "* ]]; then
        record "$name" "$(unrun_verdict "$name")" "not run, as OWN_CHECKS_ONLY leaves it out"
    else
        pending+=("$name")
    fi
done
for name in ${OWN_CHECKS_ONLY:-}; do
    if [ -z "${verdict_tag[$name]:-}" ]; then
        echo "own_checks: FAIL OWN_CHECKS_ONLY names no check $name"
        exit 1
    fi
done

while [ ${#pending[@]} -gt 0 ] || [ ${#running[@]} -gt 0 ]; do
    waiting=()
    for name in "${pending[@]}"; do
        ready=1
        blocked=""
        for need in ${needs[$name]:-}; do
            case "${status[$need]:-}" in
                PASS) ;;
                "") ready=0 ;;
                *) blocked=$need ;;
            esac
        done
        if [ -n "$blocked" ]; then
            began[$name]=$(date +%s)
            record "$name" "$(unrun_verdict "$name")" "not run, because $blocked did not pass"
        elif [ "$ready" -eq 1 ] && [ ${#running[@]} -lt "$parallel" ]; then
            start "$name"
        else
            waiting+=("$name")
        fi
    done
    pending=("${waiting[@]}")
    [ ${#running[@]} -eq 0 ] && continue

    finished=""
    wait -n -p finished "${!running[@]}"
    code=$?
    if [ -z "$finished" ] || [ -z "${running[$finished]:-}" ]; then
        echo "own_checks: FAIL lost track of the running checks"
        stop_running
    fi
    name=${running[$finished]}
    unset "running[$finished]"
    judge "$name" "$code"
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

seconds=$(( $(date +%s) - started_at ))
judged=$(( ${#checks[@]} - ${#unjudged[@]} ))
kind=checks
note=""
if [ ${#unjudged[@]} -gt 0 ]; then
    kind="judged checks"
    note="; not judged: ${!unjudged[*]}, whose figures are listed as INFO"
fi
# A failed check whose row stands in signoff/pending leaves the run open, as
# sign-off's own open items do. Its row is the check's name, with the grade
# after an underscore for a speed grade.
open_items=()
unlisted=()
for name in "${failed[@]}"; do
    row=$name${GRADE:+_$GRADE}
    if [ "${status[$name]}" = FAIL ] && awk -v row="$row" '$1 == row { found = 1 } END { exit !found }' \
        "$root/signoff/pending" 2> /dev/null; then
        open_items+=("$name")
    else
        unlisted+=("$name")
    fi
done
if [ ${#failed[@]} -eq 0 ]; then
    summary="own_checks: PASS all $judged $kind on $layout_def in $seconds s$note"
elif [ ${#unlisted[@]} -eq 0 ]; then
    summary="own_checks: OPEN ${#failed[@]} of $judged $kind failed, all listed in signoff/pending (${open_items[*]}) on $layout_def in $seconds s$note"
else
    summary="own_checks: FAIL ${#failed[@]} of $judged $kind (${failed[*]}; not in signoff/pending: ${unlisted[*]}) on $layout_def in $seconds s$note"
fi
{
    for name in "${checks[@]}"; do
        printf '%-5s %-15s %s\n' "${status[$name]}" "$name" "${figure[$name]}"
    done
    echo "$summary"
} > "$out/summary.txt"
echo "$summary"
[ ${#unlisted[@]} -eq 0 ]
