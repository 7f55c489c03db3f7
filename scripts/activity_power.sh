#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# activity_power.sh  Power reports of one testbench run on a netlist
# ---------------------------------------------------------------------------
# Usage: scripts/activity_power.sh NETLIST SPEF|- TEST OUTPUT_PREFIX
# Writes OUTPUT_PREFIX.power.rpt (groups) and OUTPUT_PREFIX.instances.rpt.
# With ACTIVITY_VCD set, the dump is kept there, gzipped when it ends in .gz.
# LIMITS and CONSTRAINTS select a speed grade, release 1.0's by default.

set -u

# A run from a tree of links finds the limits in the real repository.
repository=$(dirname "$(dirname "$(realpath "$0")")")
cd "$(dirname "$0")/.."

netlist=${1:-}
spef=${2:-}
test_name=${3:-}
prefix=${4:-}
if [ -z "$prefix" ] || [ ! -f "$netlist" ] || { [ "$spef" != "-" ] && [ ! -f "$spef" ]; }; then
    echo "activity_power: FAIL missing input (netlist '$netlist', parasitics '$spef', test '$test_name')"
    exit 1
fi
[ "$spef" = "-" ] && spef=""
work=$(dirname "$prefix")
mkdir -p "$work"
vcd=$prefix.vcd

# Core period and constraints
limits=${LIMITS:-signoff/mopti_pse.limits.toml}
[[ "$limits" = /* ]] || limits=$repository/$limits
constraints=${CONSTRAINTS:-$repository/constraints}
[[ "$constraints" = /* ]] || constraints=$repository/$constraints
sdc=$constraints/func.sdc
if [ ! -f "$sdc" ]; then
    echo "activity_power: FAIL no functional constraints $sdc"
    exit 1
fi

# The testbench toggles core_clk every half period, rounded to its 1 ps
# precision, so an odd number of picoseconds runs 1 ps long (1.111 ns as
# 1.112 ns). The virus window is measured against that simulated period.
clock=$(python3 - "$limits" << 'PYTHON'
import fnmatch
import math
import sys
import tomllib

try:
    with open(sys.argv[1], "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    periods = {clock["period_ns"] for clock in clocks
               if "func" in clock["modes"] and any(fnmatch.fnmatchcase("core_clk", name) for name in clock["name"])}
except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
    sys.exit(f"cannot read the clocks of {sys.argv[1]}: {error!r}")
if len(periods) != 1:
    sys.exit(f"{sys.argv[1]} gives {len(periods)} core_clk periods for the func mode, not one")
period_ns = periods.pop()
period_ps = round(period_ns * 1000, 3)
half_ps = math.floor(period_ps / 2 + 0.5)
print(f"{period_ns:g} {period_ps:g} {2 * half_ps / 1000:g}")
PYTHON
)
if [ $? -ne 0 ] || [ -z "$clock" ]; then
    echo "activity_power: FAIL no core_clk period from the limits $limits"
    exit 1
fi
read -r period_ns period_ps simulated_ns <<< "$clock"
echo "activity_power: core_clk at $period_ns ns from $limits, power with $sdc"

# Testbench run on the netlist, with every net dumped. A layout with ECO 1
# runs the patched testbench (BENCH), whose rules are the ECO's.
bench=${BENCH:-tb}
if ! ls "$bench"/*_pkg.sv > /dev/null 2>&1; then
    echo "activity_power: FAIL no testbench in $bench"
    exit 1
fi
{
    echo "$netlist"
    ls models/*.sv
    scripts/cell_models.sh build/scripts/cells || exit 1
    ls "$bench"/*_pkg.sv
    ls "$bench"/*.sv | grep -v '_pkg\.sv$'
} > "$prefix.files.f" || { echo "activity_power: FAIL cannot build the file list"; exit 1; }

# The constraints must give the period of the limits before the long run
# starts, since the power is judged at the constraints' clock.
rm -f "$prefix.power.rpt" "$prefix.instances.rpt"
power_run() {
    POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$vcd POWER_SDC=$sdc POWER_OUT=$prefix POWER_PERIOD_PS=$period_ps \
        timeout 3600 sta -no_init -threads 4 -exit scripts/activity_power.tcl
}
POWER_CHECK_ONLY=1 power_run > "$prefix.constraints.log" 2>&1
status=$?
mismatch=$(grep -m1 "^ACTIVITY_POWER mismatch" "$prefix.constraints.log" | sed 's/^ACTIVITY_POWER mismatch //')
if [ -n "$mismatch" ]; then
    echo "activity_power: FAIL $mismatch"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "ACTIVITY_POWER checked" "$prefix.constraints.log"; then
    echo "activity_power: FAIL the constraints could not be read (exit $status), see $prefix.constraints.log"
    exit 1
fi

timeout 3600 tools/sim.sh mopti_pse_tb "$prefix.files.f" "+test=$test_name" "+period_ns=$period_ns" -vcd "$vcd" \
    > "$prefix.sim.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$prefix.sim.log"; then
    echo "activity_power: FAIL the $test_name run did not pass on the netlist (exit $status), see $prefix.sim.log"
    rm -f "$vcd"
    exit 1
fi

# The virus window spans 20,000 core cycles, so its length shows the period
# that the testbench ran at.
if [ "$test_name" = virus ]; then
    window=$(awk '$1 == "FIGURE" && $2 == "virus_from_ns" { from = $3 }
                  $1 == "FIGURE" && $2 == "virus_to_ns" { to = $3 }
                  END { if (from != "" && to != "") print from, to }' "$prefix.sim.log")
    if [ -z "$window" ]; then
        rm -f "$vcd"
        echo "activity_power: FAIL no virus window in $prefix.sim.log"
        exit 1
    fi
    read -r measured cycles <<< "$(awk -v window="$window" -v simulated="$simulated_ns" 'BEGIN {
        split(window, ends, " ")
        printf "%.4f %.1f\n", (ends[2] - ends[1]) / 20000, (ends[2] - ends[1]) / simulated }')"
    echo "FIGURE virus_core_period_ns $measured"
    if awk -v cycles="$cycles" 'BEGIN { exit !(cycles < 19999 || cycles > 20001) }'; then
        rm -f "$vcd"
        echo "activity_power: FAIL the virus window spans $cycles cycles of ${simulated_ns} ns, not 20000, so the" \
             "testbench did not run core_clk at $period_ns ns"
        exit 1
    fi
fi

# Identifiers that the timer's reader misreads
if ! LC_ALL=C awk -f scripts/vcd_ids.awk "$vcd" > "$vcd.ids" || ! mv "$vcd.ids" "$vcd"; then
    rm -f "$vcd" "$vcd.ids"
    echo "activity_power: FAIL cannot rename the identifiers of $vcd"
    exit 1
fi

# Power from that activity
power_run > "$prefix.power.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! grep -q "ACTIVITY_POWER done" "$prefix.power.log"; then
    rm -f "$vcd"
    echo "activity_power: FAIL power analysis stopped (exit $status), see $prefix.power.log"
    exit 1
fi

# Dump kept for the hand-off views. The fastest gzip level packs a dump
# nearly as small as the default does, in a fifth of the time.
kept=${ACTIVITY_VCD:-}
if [ -z "$kept" ]; then
    rm -f "$vcd"
elif [[ "$kept" == *.gz ]]; then
    if ! gzip -1 -c "$vcd" > "$kept"; then
        rm -f "$vcd" "$kept"
        echo "activity_power: FAIL cannot write $kept"
        exit 1
    fi
    rm -f "$vcd"
elif ! mv "$vcd" "$kept"; then
    rm -f "$vcd"
    echo "activity_power: FAIL cannot write $kept"
    exit 1
fi
total=$(awk '$1 == "Total" { print $5 }' "$prefix.power.rpt")
echo "activity_power: PASS $test_name on $netlist: total $total W, reports $prefix.power.rpt and $prefix.instances.rpt"
