#!/bin/sh
# Scan shift simulation: tests/scan_shift/run.sh fec_tile|fec_top [NETLIST] [CHAINS]
set -eu

if [ $# -lt 1 ] || [ $# -gt 3 ] || { [ "$1" != fec_tile ] && [ "$1" != fec_top ]; }; then
    echo "usage: tests/scan_shift/run.sh fec_tile|fec_top [NETLIST] [CHAINS]" >&2
    exit 2
fi
level=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_SHIFT_WORK:-$root/build/scan_sta/scan_shift/$level}
: "${FLOW_HOME:?FLOW_HOME is not set}"
python=${PYTHON:-python3}
seed=${SCAN_SHIFT_SEED:-1}
cd "$root"
mkdir -p "$work"

for tool in iverilog vvp openroad "$python"; do
    if ! command -v "$tool" > /dev/null; then
        echo "SCAN_SHIFT FAIL: $tool not found"
        exit 1
    fi
done

# Netlist of a level: signoff's final netlist, else one written from the level's newest database
default_netlist() {
    if [ -f "build/signoff/$1/layout/final.v" ]; then
        echo "build/signoff/$1/layout/final.v"
        return
    fi
    base=build/$1/results/asap7/$1/base
    # shellcheck disable=SC2012
    database=$(ls -t "$base/6_final.odb" "$base/5_route.odb" "$base/4_cts.odb" "$base/3_place.odb" 2>/dev/null \
        | head -n 1)
    if [ -z "$database" ]; then
        return 1
    fi
    netlist=build/scan_sta/${1}_$(basename "$database" .odb).v
    if [ ! -f "$netlist" ] || [ "$database" -nt "$netlist" ]; then
        if ! SCAN_DB=$database SCAN_NETLIST=$netlist openroad -threads 1 -no_splash -exit \
                tests/scan_shift/write_netlist.tcl > "$work/write_netlist_$1.log" 2>&1; then
            cat "$work/write_netlist_$1.log" >&2
            return 1
        fi
    fi
    echo "$netlist"
}

need() {
    if [ -z "$2" ] || [ ! -f "$2" ]; then
        echo "SCAN_SHIFT FAIL: no $1${2:+ $2}"
        exit 1
    fi
}

netlist=${2:-$(default_netlist "$level" || true)}
chains=${3:-build/$level/scan_chains.txt}
need "$level netlist" "$netlist"
need "$level chain file" "$chains"
views="$level $netlist $chains"
define=
if [ "$level" = fec_top ]; then
    tile_netlist=${SCAN_TILE_NETLIST:-$(default_netlist fec_tile || true)}
    tile_chains=${SCAN_TILE_CHAINS:-build/fec_tile/scan_chains.txt}
    need "fec_tile netlist" "$tile_netlist"
    need "fec_tile chain file" "$tile_chains"
    views="$views --tile-netlist $tile_netlist --tile-chains $tile_chains"
    define=-DSCAN_TOP
fi
echo "scan_shift: $level from $netlist, chains $chains${tile_netlist:+, tiles $tile_netlist with $tile_chains}"

# Views and build
# shellcheck disable=SC2086
"$python" tests/scan_shift/chains.py $views "$work" || exit 1
# shellcheck disable=SC2046
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" $define tests/scan_shift/scan_shift_tb.sv \
        $(cat "$work/netlists.txt") "$work/flavours.v" $(cat "$work/models.txt") > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "SCAN_SHIFT FAIL: the testbench did not build"
    exit 1
fi

# Run
status=0
timeout "${SCAN_SHIFT_TIMEOUT:-7200}" vvp -n "$work/scan_shift.vvp" +seed="$seed" > "$work/run.log" 2>&1 || status=$?
grep -e "^scan_shift" -e "FAIL" "$work/run.log" | head -40
if [ "$status" -ne 0 ] || [ "$(tail -n 2 "$work/run.log" | grep -c '^SCAN_SHIFT PASS$')" -ne 1 ] \
        || grep -q "FAIL" "$work/run.log"; then
    echo "SCAN_SHIFT FAIL (exit $status, log $work/run.log)"
    exit 1
fi
echo "SCAN_SHIFT PASS ($level, $netlist)"
