#!/bin/sh
# The IR maps must fail on a voltage file without its y column
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/cases/ir_maps_missing_column
work=$root/build/scan_sta/cases/ir_maps_missing_column
python=${PYTHON:-python3}
mkdir -p "$work"

if "$python" "$root/scripts/ir_maps.py" --top "$case_dir/fec_top" --tile "$case_dir/fec_tile" --output "$work" \
        > "$work/case.log" 2>&1; then
    echo "FAIL ir_maps_missing_column: the maps were drawn (log $work/case.log)"
    exit 1
fi
if ! grep -q "fec_top VDD: FAIL .*VDD.voltage.csv: missing column y" "$work/case.log"; then
    echo "FAIL ir_maps_missing_column: no missing column reported in $work/case.log"
    exit 1
fi
echo "ok ir_maps_missing_column: $(grep -m 1 'missing column' "$work/case.log")"
