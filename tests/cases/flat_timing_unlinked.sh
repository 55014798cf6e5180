#!/bin/sh
# Flat timing must fail on a tile netlist with one cell that no Liberty file holds (eight copies in the top)
set -u

if [ $# -ne 0 ] && [ $# -ne 4 ]; then
    echo "usage: tests/cases/flat_timing_unlinked.sh [TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=${1:-$root/build/signoff/fec_top/layout/final.v}
top_spef=${2:-$root/build/signoff/fec_top/parasitics/SS.spef}
tile_netlist=${3:-$root/build/signoff/fec_tile/layout/final.v}
tile_spef=${4:-$root/build/signoff/fec_tile/parasitics/SS.spef}
work=$root/build/scan_sta/cases/flat_timing_unlinked
mkdir -p "$work"

# The first BUFx2 of the tile becomes a cell of a flavour that the kit does not have
if ! sed '0,/^ *BUFx2_ASAP7_75t_R /s//  BUFx2_ASAP7_75t_X /' "$tile_netlist" > "$work/fec_tile.v" \
        || ! grep -q "BUFx2_ASAP7_75t_X" "$work/fec_tile.v"; then
    echo "FAIL flat_timing_unlinked: the netlist could not be edited"
    exit 1
fi
if tclsh "$root/scripts/flat_timing.tcl" -top_netlist "$top_netlist" -top_spef "$top_spef" \
        -tile_netlist "$work/fec_tile.v" -tile_spef "$tile_spef" -corners SS -modes func -work "$work" \
        > "$work/case.log" 2>&1; then
    echo "FAIL flat_timing_unlinked: flat timing passed (log $work/case.log)"
    exit 1
fi
if ! grep -q "^func .*FAIL: .*8 instances of BUFx2_ASAP7_75t_X have no Liberty cell" "$work/case.log"; then
    echo "FAIL flat_timing_unlinked: the unlinked cell is not reported in $work/case.log"
    exit 1
fi
echo "ok flat_timing_unlinked: $(grep -m 1 "no Liberty cell" "$work/case.log" | sed 's/  */ /g')"
