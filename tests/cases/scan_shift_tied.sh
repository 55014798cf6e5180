#!/bin/sh
# The shift simulation must fail on a tile netlist with the SI of flop 300 of chain 0 tied low
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tests/cases/scan_shift_tied.sh TILE_NETLIST [CHAINS]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
chains=${2:-$root/build/fec_tile/scan_chains.txt}
work=$root/build/scan_sta/cases/scan_shift_tied
python=${PYTHON:-python3}
mkdir -p "$work"

if ! "$python" "$root/tests/cases/scan_shift_edit.py" "$1" "$chains" "$work/fec_tile.v" --tie 300; then
    echo "FAIL scan_shift_tied: the netlist could not be edited"
    exit 1
fi
if SCAN_SHIFT_WORK=$work "$root/tests/scan_shift/run.sh" fec_tile "$work/fec_tile.v" "$chains" \
        > "$work/case.log" 2>&1; then
    echo "FAIL scan_shift_tied: the shift simulation passed (log $work/case.log)"
    exit 1
fi
if ! grep -q "^SCAN_SHIFT FAIL: .*chain scan_in\[0\] position 300 of" "$work/case.log"; then
    echo "FAIL scan_shift_tied: the flops of the edit are not named in $work/case.log"
    exit 1
fi
echo "ok scan_shift_tied: $(grep -m 1 "^SCAN_SHIFT FAIL: " "$work/case.log")"
