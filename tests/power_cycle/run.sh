#!/bin/sh
# Gate-level tile power cycle: tests/power_cycle/run.sh NETLIST
set -eu

if [ $# -ne 1 ]; then
    echo "usage: tests/power_cycle/run.sh NETLIST" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
work=${POWER_CYCLE_WORK:-$root/build/checks/power_cycle}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}
cd "$root"
mkdir -p "$work"

for tool in iverilog vvp "$python"; do
    if ! command -v "$tool" > /dev/null; then
        echo "POWER_CYCLE FAIL: $tool not found"
        exit 1
    fi
done

# Netlist views and tile RTL
"$python" tests/power_cycle/netlist_views.py "$netlist" "$work"
tile_files=$("$python" -c "import json; print(' '.join(json.load(open('designs/fec_tile.json'))['files']))")

# Build
# The kit models are read where they are installed; only the cells of other flavours are wrapped in build/.
if ! iverilog -g2012 -gspecify -o "$work/power_cycle.vvp" -s power_cycle_tb -I "$work" \
        -DSDF_FILE="\"$work/delays.sdf\"" \
        tests/power_cycle/power_cycle_tb.sv "$netlist" $tile_files "$work/flavours.v" \
        "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
        "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$stdcell/empty.v" \
        > "$work/build.log" 2>&1; then
    grep -v -e "ifnone with an edge-sensitive path" -e "Timing checks are not supported" "$work/build.log" | tail -20
    echo "POWER_CYCLE FAIL: the testbench did not build"
    exit 1
fi

# Run
# Icarus first looks up an escaped instance name of the SDF piece by piece, reports that as not found and
# then annotates the whole name, so only the other SDF messages count.
status=0
timeout 3600 vvp -n "$work/power_cycle.vvp" +vectors=tests/cases/codewords.hex > "$work/run.log" 2>&1 || status=$?
grep -v "^SDF ERROR: .*: Cannot find [^ ]* in scope" "$work/run.log" > "$work/results.log"
grep -e "ERROR" -e "ps:" -e "probed" -e "beats sent" -e "errors" "$work/results.log" | head -60
if [ "$status" -ne 0 ] || [ "$(tail -n 2 "$work/results.log" | grep -c '^POWER_CYCLE PASS$')" -ne 1 ] \
        || grep -q -e "ERROR" -e "^POWER_CYCLE FAIL" "$work/results.log"; then
    echo "POWER_CYCLE FAIL (exit $status, log $work/run.log)"
    exit 1
fi
echo "POWER_CYCLE PASS ($netlist)"
