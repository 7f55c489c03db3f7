#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# views_bad_inputs.sh  View checks and read-back on inputs they must refuse
# ---------------------------------------------------------------------------
# Usage: views_bad_inputs.sh VIEWS RESULTS WORK_FOLDER PLATFORM KEEPOUT_UM TIMER_COMMAND..
# LIMITS and CONSTRAINTS are the grade's that the views were built for.

set -u
cd "$(dirname "$0")/../.."

views=$(realpath -m -- "$1")
results=$(realpath -m -- "$2")
work=$(realpath -m -- "$3")
platform=$4
keepout=$5
shift 5
timer=("$@")

# The views that make views listed in its manifest
if [ ! -s "$views/MANIFEST.txt" ]; then
    echo "FAIL  no manifest of built views in $views to start the cases from"
    exit 1
fi
mapfile -t files < <(awk 'NR > 1 { print $1 }' "$views/MANIFEST.txt")
if [ ${#files[@]} -eq 0 ]; then
    echo "FAIL  the manifest in $views lists no views"
    exit 1
fi
for name in "${files[@]}"; do
    if [ ! -s "$views/$name" ]; then
        echo "FAIL  no built view $views/$name to start the cases from"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
status=0

# Functional core_clk period of a limits file in ps
core_period_ps() {
    python3 - "$1" << 'EOF'
import fnmatch
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    clocks = tomllib.load(handle)["timing"]["clock"]
periods = {clock["period_ns"] for clock in clocks
           if "func" in clock["modes"] and any(fnmatch.fnmatchcase("core_clk", name) for name in clock["name"])}
if len(periods) != 1:
    sys.exit(f"{sys.argv[1]} gives {len(periods)} core_clk periods for the func mode")
print(f"{round(periods.pop() * 1000, 3):g}")
EOF
}

# The limits of the views, and those of the other grade for the cases that
# judge the views against the wrong ones: the grade whose core clock
# differs, since an ECO configuration's limits are its grade's under
# another name. Both lie in the real repository, also when this script runs
# from a tree of links.
repository=$(dirname "$(readlink -f scripts)")
limits=${LIMITS:-signoff/mopti_pse.limits.toml}
[[ "$limits" = /* ]] || limits=$repository/$limits
if ! core_ps=$(core_period_ps "$limits"); then
    echo "FAIL  no core_clk period in $limits"
    exit 1
fi
other_limits=""
for candidate in signoff/mopti_pse.limits.toml signoff/mopti_pse_900.limits.toml; do
    if ! period=$(core_period_ps "$repository/$candidate"); then
        echo "FAIL  no core_clk period in $repository/$candidate"
        exit 1
    fi
    if [ "$period" != "$core_ps" ]; then
        other_limits=$repository/$candidate
        other_ps=$period
    fi
done
if [ -z "$other_limits" ]; then
    echo "FAIL  no grade's limits give core_clk another period than the $core_ps ps of $limits"
    exit 1
fi

# A copy of the views, linked but for the file that a case changes
copy_views() {
    local folder=$work/$1
    mkdir -p "$folder"
    for name in "${files[@]}"; do
        ln -s "$views/$name" "$folder/$name"
    done
    echo "$folder"
}

# The check must end non-zero with the expected message
expect_fail() {
    local name=$1
    local expected=$2
    shift 2
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    if [ "$code" -ne 0 ] && grep -qF -- "$expected" "$log"; then
        echo "PASS  $name refused: $(grep -F -- "$expected" "$log" | tail -1)"
    else
        echo "FAIL  $name: exit $code without '$expected', see $log"
        status=1
    fi
}

check() {
    scripts/check_views.py "$1" "${files[@]}" --platform "$platform" \
        --rules "${2:-$platform/rcx_patterns.rules}" --keepout-um "$keepout"
}

# ---------------------------------------------------------------------------
# View check
# ---------------------------------------------------------------------------

# A missing Liberty view
folder=$(copy_views missing_view)
rm "$folder/mopti_pse_tt.lib"
expect_fail missing_view "mopti_pse_tt.lib is missing" check "$folder"

# An empty constraints file
folder=$(copy_views empty_view)
rm "$folder/mopti_pse_func.sdc"
: > "$folder/mopti_pse_func.sdc"
expect_fail empty_view "mopti_pse_func.sdc is empty" check "$folder"

# A file that the list does not name
folder=$(copy_views unlisted_file)
ln -s "$views/mopti_pse.spef" "$folder/mopti_pse_ss.spef"
expect_fail unlisted_file "mopti_pse_ss.spef is not a listed view" check "$folder"

# A layout cut off before its end
folder=$(copy_views cut_layout)
rm "$folder/mopti_pse.gds"
head -c 1000000 "$views/mopti_pse.gds" > "$folder/mopti_pse.gds"
expect_fail cut_layout "no ENDLIB record at the end" check "$folder"

# A netlist cut off before its end
folder=$(copy_views cut_netlist)
rm "$folder/mopti_pse.v"
head -c 1000000 "$views/mopti_pse.v" > "$folder/mopti_pse.v"
expect_fail cut_netlist "does not end with endmodule" check "$folder"

# Extraction rules with three corners, for which one SPEF is not enough
awk '/^DensityRate/ { print "DensityRate 3  0 1 2"; next } { print }' "$platform/rcx_patterns.rules" \
    > "$work/three_corners.rules"
expect_fail three_corners "the extraction rules hold 3 corners" \
    check "$(copy_views three_corners)" "$work/three_corners.rules"

# The shift constraints under the functional name
folder=$(copy_views wrong_mode)
rm "$folder/mopti_pse_func.sdc"
ln -s "$views/mopti_pse_shift.sdc" "$folder/mopti_pse_func.sdc"
expect_fail wrong_mode "the func mode has $core_ps" check "$folder"

# The views judged against the other grade's limits
folder=$(copy_views wrong_limits)
LIMITS=$other_limits expect_fail wrong_limits "core_clk period $core_ps.0000, the func mode has $other_ps" check "$folder"

# Values in place of the picture
folder=$(copy_views no_picture)
rm "$folder/mopti_pse_ir.png"
ln -s "$views/mopti_pse_ir.csv" "$folder/mopti_pse_ir.png"
expect_fail no_picture "not a PNG" check "$folder"

# The fast model made to look like the slow one, name and voltage included,
# which only the order of the insertion delays gives away
folder=$(copy_views insertion_order)
rm "$folder/mopti_pse_ss.lib"
sed -e 's/^library (mopti_pse_ff)/library (mopti_pse_ss)/' -e 's/nom_voltage : 0.77;/nom_voltage : 0.63;/' \
    "$views/mopti_pse_ff.lib" > "$folder/mopti_pse_ss.lib"
expect_fail insertion_order "core_clk insertion is not slowest at SS" check "$folder"

# An abstract whose obstructions cover the keep-out on every layer
folder=$(copy_views closed_keepout)
rm "$folder/mopti_pse.lef"
awk '/^  OBS/ { inside = 1 }
     inside && /^[ \t]*LAYER/ { print; print "     RECT  0 0 " width " " height " ;"; next }
     inside && /^[ \t]*RECT/ { next }
     /^  END$/ { inside = 0 }
     /^  SIZE/ { width = $2; height = $4 }
     { print }' "$views/mopti_pse.lef" > "$folder/mopti_pse.lef"
expect_fail closed_keepout "M1 is closed over the keep-out" check "$folder"

# The fast model under the slow model's name
folder=$(copy_views swapped_corner)
rm "$folder/mopti_pse_ss.lib"
sed 's/^library (mopti_pse_ff)/library (mopti_pse_ss)/' "$views/mopti_pse_ff.lib" > "$folder/mopti_pse_ss.lib"
expect_fail swapped_corner "nom_voltage" check "$folder"

# A virus window that is not the 20,000 cycles of the run
folder=$(copy_views short_window)
rm "$folder/mopti_pse_virus.txt"
awk '$1 == "window_to_ns" { $2 = $2 - 1000 } { print }' "$views/mopti_pse_virus.txt" > "$folder/mopti_pse_virus.txt"
expect_fail short_window "core cycles, not 20000" check "$folder"

# A dump cut short in transfer
folder=$(copy_views cut_dump)
rm "$folder/mopti_pse_virus.vcd.gz"
head -c 4000000 "$views/mopti_pse_virus.vcd.gz" > "$folder/mopti_pse_virus.vcd.gz"
expect_fail cut_dump "the gzip stream is cut off" check "$folder"

# A drop map without its VSS values
folder=$(copy_views one_rail)
rm "$folder/mopti_pse_ir.csv"
grep -v '^VSS,' "$views/mopti_pse_ir.csv" > "$folder/mopti_pse_ir.csv"
expect_fail one_rail "0 terminals on VSS" check "$folder"

# ---------------------------------------------------------------------------
# Abstract and timing model
# ---------------------------------------------------------------------------

# A layout database without the keep-out's placement blockage, the soft band
# round it kept
mkdir -p "$work/no_blockage"
cat > "$work/no_blockage/remove.tcl" << EOF
read_db $results/6_final.odb
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![\$blockage isSoft]} { odb::dbBlockage_destroy \$blockage }
}
write_db $work/no_blockage/6_final.odb
EOF
if ! "${timer[@]}" "$work/no_blockage/remove.tcl" > "$work/no_blockage/remove.log" 2>&1; then
    echo "FAIL  no layout without the blockage could be written, see $work/no_blockage/remove.log"
    exit 1
fi
expect_fail no_blockage "expected one hard placement blockage for the keep-out, found 0" \
    env RESULTS="$work/no_blockage" VIEWS="$work/no_blockage" THREADS=4 "${timer[@]}" "$(pwd)/flow/views_abstract.tcl"

# Constraints with port drivers, whose delay the model would count into
# every arc
mkdir -p "$work/driven_model"
expect_fail driven_model "set_driving_cell lines" \
    env PROJECT="$(pwd)" RESULTS="$results" SPEF="$views/mopti_pse.spef" VIEWS="$work/driven_model" \
    WORK="$work/driven_model" CORNER=ss THREADS=4 MODEL_SDC="$(pwd)/constraints/shift.sdc" \
    "${timer[@]}" "$(pwd)/flow/views_timing.tcl"

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# The grade's constraints read back against the other grade's limits
expect_fail readback_wrong_limits "gives core_clk a period of $core_ps.0 ps, the limits $other_ps ps" \
    env LIMITS="$other_limits" scripts/views_readback.py "$views" "$work/readback_wrong_limits.out" --corners ss \
    --threads 4 -- "${timer[@]}"

# A Liberty view that is missing
folder=$(copy_views readback_missing)
rm "$folder/mopti_pse_ff.lib"
expect_fail readback_missing "mopti_pse_ff.lib is missing or empty" \
    scripts/views_readback.py "$folder" "$work/readback_missing.out" --corners ff --threads 4 -- "${timer[@]}"

# The fast model read as the slow one, with its name and voltage made to fit,
# which only the comparison with flat timing can find
folder=$(copy_views readback_swapped)
rm "$folder/mopti_pse_ss.lib"
sed 's/^library (mopti_pse_ff)/library (mopti_pse_ss)/' "$views/mopti_pse_ff.lib" > "$folder/mopti_pse_ss.lib"
expect_fail readback_swapped "optimistic" \
    scripts/views_readback.py "$folder" "$work/readback_swapped.out" --corners ss --threads 4 -- "${timer[@]}"

# A slow model whose core reset carries the setup and hold arcs of fk_done
folder=$(copy_views readback_reset_arc)
rm "$folder/mopti_pse_ss.lib"
awk '/^    pin\("core_rst_n"\)/ { skip = 1 }
     skip { if ($0 == "    }") skip = 0; next }
     /^    pin\("fk_done"\)/ { copy = 1 }
     { print }
     copy {
         block = block $0 "\n"
         if ($0 == "    }") { copy = 0; sub(/pin\("fk_done"\)/, "pin(\"core_rst_n\")", block); printf "%s", block }
     }' "$views/mopti_pse_ss.lib" > "$folder/mopti_pse_ss.lib"
expect_fail readback_reset_arc "core_rst_n: the model has 2 timing arcs at the reset port" \
    scripts/views_readback.py "$folder" "$work/readback_reset_arc.out" --corners ss --threads 4 -- "${timer[@]}"

# A slow model whose hold at one command input reads 20 ps short, a port far
# from the worst of its group, which only the comparison port by port finds
folder=$(copy_views readback_one_port)
rm "$folder/mopti_pse_ss.lib"
python3 - "$views/mopti_pse_ss.lib" "$folder/mopti_pse_ss.lib" << 'EOF'
import re
import sys

inside = hold = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith('    pin("cmd_data[80]")'):
            inside = True
        elif inside and line.rstrip("\n") == "    }":
            inside = False
        if inside and "timing_type" in line:
            hold = "hold_rising" in line
        if inside and hold and re.match(r' (values\()?"', line):
            line = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group()) - 20:.2f}", line)
        target.write(line)
EOF
expect_fail readback_one_port "at cmd_data[80], optimistic" \
    scripts/views_readback.py "$folder" "$work/readback_one_port.out" --corners ss --threads 4 -- "${timer[@]}"

# A netlist whose core reset also drives the port buffer of fk_ready, so that
# it reaches registers beyond the synchronizers. Each layout names that
# buffer differently, so it is found by its input.
folder=$(copy_views readback_reset_reach)
rm "$folder/mopti_pse.v"
buffers=$(grep -c '^ BUF[A-Za-z0-9_]* [A-Za-z0-9_]* (\.A(fk_ready),$' "$views/mopti_pse.v")
sed 's/^\( BUF[A-Za-z0-9_]* [A-Za-z0-9_]* (\.A(\)fk_ready),$/\1core_rst_n),/' \
    "$views/mopti_pse.v" > "$folder/mopti_pse.v"
if [ "$buffers" != 1 ] || ! grep -q '^ BUF[A-Za-z0-9_]* [A-Za-z0-9_]* (\.A(core_rst_n),$' "$folder/mopti_pse.v"; then
    echo "FAIL  readback_reset_reach: $buffers port buffers of fk_ready in $views/mopti_pse.v, one expected"
    status=1
else
    expect_fail readback_reset_reach "which is not the first stage of a reset synchronizer" \
        scripts/views_readback.py "$folder" "$work/readback_reset_reach.out" --corners ss --threads 4 -- "${timer[@]}"
fi

exit $status
