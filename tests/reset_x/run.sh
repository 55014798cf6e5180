#!/bin/sh
# Four-state reset check of the RTL, or of a top netlist: tests/reset_x/run.sh [NETLIST]
set -eu

if [ $# -gt 1 ]; then
    echo "usage: tests/reset_x/run.sh [NETLIST]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root}" && pwd)
work=${RESET_X_WORK:-$root/build/checks/reset_x}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}
cd "$root"
mkdir -p "$work"

for tool in iverilog vvp "$python"; do
    if ! command -v "$tool" > /dev/null; then
        echo "RESET_X FAIL: $tool not found"
        exit 1
    fi
done

files() {
    "$python" -c "import json, sys; print(' '.join('$rtl/' + name for name in json.load(open(sys.argv[1]))['files']))" "$1"
}

# Design: the RTL, or the netlist with the tiles as RTL
if [ $# -eq 1 ]; then
    netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
    "$python" tests/power_cycle/netlist_views.py "$netlist" "$work"
    label=$netlist
    set -- -gspecify "-DSDF_FILE=\"$work/delays.sdf\"" "$netlist" $(files designs/fec_tile.json) "$work/flavours.v"
else
    label="RTL in $rtl"
    set -- $(files designs/fec_top.json)
fi

# Build
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$@" tests/reset_x/reset_x_tb.sv \
        "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
        "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$stdcell/empty.v" > "$work/build.log" 2>&1; then
    grep -v -e "ifnone with an edge-sensitive path" -e "Timing checks are not supported" "$work/build.log" | tail -20
    echo "RESET_X FAIL: the testbench did not build"
    exit 1
fi

# Runs
# Icarus first looks up an escaped instance name of the SDF piece by piece, reports that as not found and
# then annotates the whole name, so only the other SDF messages count.
failed=0
for test in both axi_then_core; do
    status=0
    timeout 1800 vvp -n "$work/reset_x.vvp" +test=$test > "$work/$test.log" 2>&1 || status=$?
    grep -v "^SDF ERROR: .*: Cannot find [^ ]* in scope" "$work/$test.log" > "$work/$test.results.log"
    grep -e "ERROR" -e "errors" "$work/$test.results.log" | head -20
    if [ "$status" -ne 0 ] || [ "$(tail -n 2 "$work/$test.results.log" | grep -c "^RESET_X PASS $test\$")" -ne 1 ] \
            || grep -q "ERROR" "$work/$test.results.log"; then
        echo "RESET_X FAIL $test (exit $status, log $work/$test.log)"
        failed=1
    else
        echo "RESET_X PASS $test"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "RESET_X FAIL ($label)"
    exit 1
fi
echo "RESET_X PASS ($label)"
