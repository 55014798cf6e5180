#!/bin/sh
# The shift simulation must fail on a tile netlist with two flops of chain 0 swapped (positions 100 and 500)
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tests/cases/scan_shift_swapped.sh TILE_NETLIST [CHAINS]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
chains=${2:-$root/build/fec_tile/scan_chains.txt}
work=$root/build/scan_sta/cases/scan_shift_swapped
python=${PYTHON:-python3}
mkdir -p "$work"

if ! "$python" "$root/tests/cases/scan_shift_edit.py" "$1" "$chains" "$work/fec_tile.v" --swap 100 500; then
    echo "FAIL scan_shift_swapped: the netlist could not be edited"
    exit 1
fi
if SCAN_SHIFT_WORK=$work "$root/tests/scan_shift/run.sh" fec_tile "$work/fec_tile.v" "$chains" \
        > "$work/case.log" 2>&1; then
    echo "FAIL scan_shift_swapped: the shift simulation passed (log $work/case.log)"
    exit 1
fi
if ! grep -q "^SCAN_SHIFT FAIL: .*chain scan_in\[0\] position \(100\|101\|500\|501\) of" "$work/case.log"; then
    echo "FAIL scan_shift_swapped: the flops of the edit are not named in $work/case.log"
    exit 1
fi
echo "ok scan_shift_swapped: $(grep -m 1 "^SCAN_SHIFT FAIL: " "$work/case.log")"
