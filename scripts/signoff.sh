#!/usr/bin/env bash
# Every level to GDS, sign-off at both levels, then the project's own checks on the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/release
results=build/release/steps.txt
: >"$results"

step() {
    local name=$1
    shift
    local log=build/release/$name.log
    local start=$SECONDS
    echo "start $name"
    if "$@" >"$log" 2>&1; then
        echo "PASS $name" >>"$results"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >>"$results"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Only SIGNOFF PASS counts. OPEN, with every miss on the pending list, still fails the step.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run. SIGNOFF_ARGS=--release judges the release bars against
# the committed record; signoff refuses the two together, so a release first records, then commits, then releases.
signoff_pass() {
    local output
    output=$(signoff run "$@" ${SIGNOFF_ARGS:-} 2>&1)
    echo "$output"
    echo "$output" | tail -n 1 | grep -q "^SIGNOFF PASS"
}

# --own-checks runs only the project's checks, on the sign-off results already in build/
own_checks_only=0
if [ "${1:-}" = "--own-checks" ]; then
    own_checks_only=1
elif [ $# -gt 0 ]; then
    echo "usage: scripts/signoff.sh [--own-checks]"
    exit 2
fi

if [ "$own_checks_only" -eq 0 ]; then

# Layout of both levels, the tile first
step tile-layout make --no-print-directory tile-final
step tile-views make --no-print-directory tile-abstract TILE_ABSTRACT_FROM=final

# The tile's sign-off runs beside the top's layout, on CPUs 1 to 7, which the top's flow leaves free
# up to global route (it places on 0 and 12 to 14). The tile's sign-off has ended long before the top
# reaches detailed routing, which then takes all 15 threads. The top's sign-off reads the tile's
# verdict, so it comes after both.
step signoff-tile taskset -c 1-7 bash -c "$(declare -f signoff_pass); signoff_pass signoff/fec_tile.toml -j 6" &
tile_signoff=$!
step top-layout make --no-print-directory top-final TOP_ROUTE_CPUS=0-14 TOP_ROUTE_THREADS=15
wait "$tile_signoff"
# A top whose layout step failed is not signed off, since build/ may still hold an earlier run's final database
if grep -q "^PASS top-layout" "$results"; then
    step signoff-top signoff_pass signoff/fec_top.toml -j 12
else
    echo "FAIL signoff-top" >>"$results"
    echo "FAIL signoff-top: not run, since the top's layout step failed"
fi

fi

# Own checks on the final netlists and databases, side by side
tile_netlist=build/signoff/fec_tile/layout/final.v
top_netlist=build/signoff/fec_top/layout/final.v
step scan-shift-tile tests/scan_shift/run.sh fec_tile "$tile_netlist" &
step scan-shift-top tests/scan_shift/run.sh fec_top "$top_netlist" &
step power-cycle tests/power_cycle/run.sh "$top_netlist" &
step reset-x tests/reset_x/run.sh "$top_netlist" &
step flat-timing tclsh scripts/flat_timing.tcl &
step axi-skew tclsh scripts/axi_skew.tcl &
step clamps python3 scripts/check_clamps.py "$top_netlist"
step slvt-tile python3 scripts/check_slvt.py "$tile_netlist"
step slvt-top python3 scripts/check_slvt.py "$top_netlist"
step floorplan-tile "$PYTHON_EXE" scripts/check_floorplan.py fec_tile --work build/fec_tile \
    --db build/fec_tile/results/asap7/fec_tile/base/6_final.odb
step floorplan-top "$PYTHON_EXE" scripts/check_floorplan.py fec_top --work build/fec_top \
    --db build/fec_top/results/asap7/fec_top/base/6_final.odb
step ir-maps "$PYTHON_EXE" scripts/ir_maps.py
wait

passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "signoff: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "signoff: failed steps: $(grep "^FAIL" "$results" | cut -d' ' -f2 | tr '\n' ' ')"
    exit 1
fi
