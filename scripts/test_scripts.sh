#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# test_scripts.sh  Each own check must fail on its bad input
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

cases=tests/cases
work=build/scripts/test_scripts
results=build/flow/results/asap7/mopti_pse/base
layout_def=${LAYOUT_DEF:-$results/6_final.def}
layout_spef=${LAYOUT_SPEF:-$results/6_final.spef}
mkdir -p "$work"
missed=0

# Each case runs a check on its bad input, which must end non-zero and print
# the expected failure, so that a crash does not count as the right failure
expect_fail() {
    local name=$1
    local expected=$2
    shift 2
    local log=$work/$name.log
    timeout 1800 "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -qF -- "$expected" "$log"; then
        echo "ok    $name: $(grep -F -- "$expected" "$log" | tail -1)"
    else
        echo "MISS  $name: exit $status, see $log"
        missed=$((missed + 1))
    fi
}

# SLVT share
expect_fail slvt_share "FAIL SLVT 40.0%" \
    scripts/slvt_share.py $cases/slvt_heavy.v

# VCD identifiers renamed for the timer
expect_fail vcd_ids "FAIL identifier !!!!! of 5 characters" \
    env LC_ALL=C awk -f scripts/vcd_ids.awk $cases/vcd_ids_long.vcd

# Bump budget
expect_fail ir_budget "FAIL worst bump VDD (75,75)" \
    scripts/ir_budget.py $cases/ir_budget_crowded.def --cell-estimate-mw 5

# SRAM powers without the register file's, for the bump budget and the drop map
expect_fail ir_budget_macro_power "give no power for fakeregfile_64x64" \
    env LIMITS=$cases/limits_no_regfile_power.toml scripts/ir_budget.py $cases/ir_budget_crowded.def --cell-estimate-mw 5
expect_fail ir_map_macro_power "give no power for fakeregfile_64x64" \
    env LIMITS=$cases/limits_no_regfile_power.toml scripts/ir_map.py $cases/ir_budget_crowded.def \
    $cases/ir_map_unknown_instance.tsv --map $work/ir_map_macro_power.png --work $work/ir_map_macro_power

# The 900 MHz grade's constraints under release 1.0's limits, which the power
# run refuses before it simulates
expect_fail activity_power_limits "gives core_clk 1111 ps, the limits 1250 ps" \
    env LIMITS=signoff/mopti_pse.limits.toml CONSTRAINTS="$(pwd)/constraints/grade_900" \
    scripts/activity_power.sh $cases/scan_stuck_enable.v - virus $work/activity_power/virus

# Own checks without the limits file or a mode's constraints
expect_fail own_checks_limits "FAIL no limits file" \
    env LIMITS=$cases/no_such.limits.toml OWN_CHECKS_OUT=$work/own_checks \
    scripts/own_checks.sh "$layout_def" - - "$layout_def"
expect_fail own_checks_constraints "FAIL no func.sdc in the constraints folder" \
    env CONSTRAINTS="$(pwd)/$cases" OWN_CHECKS_OUT=$work/own_checks \
    scripts/own_checks.sh "$layout_def" - - "$layout_def"

# Virus to workload power ratio
expect_fail power_ratio "FAIL virus / workload standard-cell power 1.097" \
    scripts/power_ratio.py $cases/power_ratio_virus.rpt $cases/power_ratio_workload.rpt

# Unknown control output after reset
expect_fail xprop "first: cmd_ready" \
    scripts/xprop.sh $cases/xprop_unreset.sv

# Hit latency against a limit one cycle below the measured latency
expect_fail hit_latency "FAIL worst 8 core cycles over 1 lone hits, 1 over the limit of 7" \
    scripts/hit_latency.sh 7

# Scan chain whose enable is tied low in one flop
expect_fail scan_shift "FAIL 1 of 16 chains" \
    scripts/scan_shift.sh $cases/scan_stuck_enable.v

# Two M1 wires 10 nm apart in one window, against a run whose stock rules are
# GATE.S.1 and V7.M8.AUX.2
expect_fail drc_windows "FAIL 1 markers in 1 judged rules over 1 windows" \
    "${PYTHON_EXE:-python3}" scripts/drc_windows.py $cases/drc_windows/m1_spacing.gds $cases/drc_windows/signoff \
    --work $work/drc_windows

# A device 40 um from its nearest tap, beyond the reach of the windows' border
"${PYTHON_EXE:-python3}" $cases/drc_windows/latchup_gds.py $work/latchup.gds
expect_fail drc_windows_latchup "ACTIVE.LUP.1: 1 markers over the whole die" \
    "${PYTHON_EXE:-python3}" scripts/drc_windows.py $work/latchup.gds $cases/drc_windows/signoff \
    --work $work/drc_windows_latchup

# Two M1 wires 10 nm apart next to a kit cell, which the cell alone does not explain
"${PYTHON_EXE:-python3}" $cases/drc_windows/wire_over_cell_gds.py \
    "${FLOW_HOME:-/nonexistent}/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds" $work/wire_over_cell.gds
expect_fail drc_windows_wire_over_cell "M1.S.1: 1 markers in 1 windows" \
    "${PYTHON_EXE:-python3}" scripts/drc_windows.py $work/wire_over_cell.gds $cases/drc_windows/signoff \
    --work $work/drc_windows_wire_over_cell

# Global route that left one gcell edge over capacity after its last repair
expect_fail route_overflow "FAIL 1 gcell edges over capacity" \
    scripts/route_overflow.py $cases/route_overflow/grt_stage.txt

# Floorplan check logs that CI must not take as open: a failed target that
# signoff/pending does not list, a log without its count, a row that is missing
expect_fail listed_open_unlisted "failed targets not open in signoff/pending: keep-out" \
    scripts/listed_open.py $cases/floorplan_unlisted.txt --pending signoff/pending --row floorplan --target utilization
expect_fail listed_open_ended_early "has 0 lines counting failed targets" \
    scripts/listed_open.py $cases/floorplan_ended_early.txt --pending signoff/pending --row floorplan --target utilization
expect_fail listed_open_row "has no row floorplan_missing" \
    scripts/listed_open.py $cases/floorplan_unlisted.txt --pending signoff/pending --row floorplan_missing \
    --target utilization --target keep-out

# Abstract view of the planned outline, one pin short, against the frozen outline
expect_fail check_lef_outline "FAIL  size         LEF 136.000 x 204.000 um, DEF die area 139.968 x 209.952 um" \
    scripts/check_lef.py $cases/check_lef_planned.lef $cases/check_lef_block.def
expect_fail check_lef_pin "missing sd_valid" \
    scripts/check_lef.py $cases/check_lef_planned.lef $cases/check_lef_block.def
expect_fail check_lef_hole "FAIL  hole M4      obstructions and pins cover 63.799 of 225.000 um2" \
    scripts/check_lef.py $cases/check_lef_planned.lef $cases/check_lef_block.def

# The layout checks run on the best layout there is, with a bad input of their own
expect_fail clock_skew "clock slew" \
    env LAYOUT_DEF="$layout_def" LAYOUT_SPEF="$layout_spef" SDC_DIR=$cases/clock_slew_limit MODES=func \
    RESULT_DIR=$work/clock_skew openroad -no_init -threads 1 -exit scripts/clock_skew.tcl
expect_fail ir_map "are not in the DEF" \
    scripts/ir_map.py "$layout_def" $cases/ir_map_unknown_instance.tsv --map $work/ir_map.png --work $work/ir_map

if [ "$missed" -ne 0 ]; then
    echo "test_scripts: FAIL $missed checks did not fail as expected on their bad input"
    exit 1
fi
echo "test_scripts: PASS every check failed on its bad input"
