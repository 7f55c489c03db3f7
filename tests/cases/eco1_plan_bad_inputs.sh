#!/bin/sh
# ---------------------------------------------------------------------------
# eco1_plan_bad_inputs.sh  ECO 1 plan on netlists it must refuse
# ---------------------------------------------------------------------------
# Usage: eco1_plan_bad_inputs.sh LAYOUT_FOLDER WORK_FOLDER LIBERTY..

set -u
layout=$1
work=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../scripts/eco1_plan.py
rm -rf "$work"
mkdir -p "$work"
status=0

# Runs the plan on one netlist, which must fail with the line given
refuse() {
    name=$1
    netlist=$2
    expected=$3
    shift 3
    if python3 "$script" "$netlist" "$layout/6_final.def" --liberty "$@" --plan "$work/$name.json" \
        > "$work/$name.log" 2>&1; then
        echo "FAIL  the plan passed with $name"
        status=1
    elif grep -q "^eco1_plan: FAIL .*$expected" "$work/$name.log"; then
        echo "PASS  $name refused: $(grep '^eco1_plan: FAIL' "$work/$name.log" | cut -c1-200)"
    else
        echo "FAIL  the plan failed on $name for another reason, see $work/$name.log"
        status=1
    fi
}

# One entry's status register renamed, so that no root reaches all 48
sed 's/\\u_core\.u_tracker\.g_entry\[7\]\.status\[2\]\$_DFFE_PP_ /\\u_core.u_tracker.g_entry[7].state_copy[2]$_DFFE_PP_ /' \
    "$layout/6_final.v" > "$work/renamed_entry.v"
refuse renamed_entry "$work/renamed_entry.v" "no register u_core.u_tracker.g_entry\[7\].status\[2\]" "$@"

# The operand's immutable bit cut from its flop, so no net gives the condition
sed 's/\\u_core\.u_entry_cache\.operand_entry\[2\]\$_DFF_P_ /\\u_core.u_entry_cache.operand_spare[2]$_DFF_P_ /' \
    "$layout/6_final.v" > "$work/no_immutable.v"
refuse no_immutable "$work/no_immutable.v" "no register u_core.u_entry_cache.operand_entry\[2\]" "$@"

# A cell that no Liberty file describes
sed '0,/ AND2x2_ASAP7_75t_R / s// AND2x2_ASAP7_75t_Q /' "$layout/6_final.v" > "$work/unknown_cell.v"
refuse unknown_cell "$work/unknown_cell.v" "no Liberty for AND2x2_ASAP7_75t_Q" "$@"

exit $status
