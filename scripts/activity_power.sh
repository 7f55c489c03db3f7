#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# activity_power.sh  Power reports of one testbench run on a netlist
# ---------------------------------------------------------------------------
# Usage: scripts/activity_power.sh NETLIST SPEF|- TEST OUTPUT_PREFIX
# Writes OUTPUT_PREFIX.power.rpt (groups) and OUTPUT_PREFIX.instances.rpt.
# With ACTIVITY_VCD set, the dump is kept there, gzipped when it ends in .gz.

set -u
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

# Testbench run on the netlist, with every net dumped
{
    echo "$netlist"
    ls models/*.sv
    scripts/cell_models.sh build/scripts/cells || exit 1
    ls tb/*_pkg.sv
    ls tb/*.sv | grep -v '_pkg\.sv$'
} > "$prefix.files.f" || { echo "activity_power: FAIL cannot build the file list"; exit 1; }
timeout 3600 tools/sim.sh mopti_pse_tb "$prefix.files.f" "+test=$test_name" -vcd "$vcd" > "$prefix.sim.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$prefix.sim.log"; then
    echo "activity_power: FAIL the $test_name run did not pass on the netlist (exit $status), see $prefix.sim.log"
    rm -f "$vcd"
    exit 1
fi

# Power from that activity
rm -f "$prefix.power.rpt" "$prefix.instances.rpt"
POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$vcd POWER_SDC=constraints/func.sdc POWER_OUT=$prefix \
    timeout 3600 sta -no_init -threads 4 -exit scripts/activity_power.tcl > "$prefix.power.log" 2>&1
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
