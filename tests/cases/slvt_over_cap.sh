#!/bin/sh
# The SLVT check must fail on a netlist over the cap, which the fill and taps would hide if they counted
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/cases
python=${PYTHON:-python3}
mkdir -p "$work"

if "$python" "$root/scripts/check_slvt.py" "$root/tests/cases/slvt_over_cap.v" > "$work/slvt_over_cap.log" 2>&1; then
    echo "FAIL slvt_over_cap: the check passed (log $work/slvt_over_cap.log)"
    exit 1
fi
if ! grep -q "check_slvt: FAIL (SLVT 40.00% of 10 instances" "$work/slvt_over_cap.log"; then
    echo "FAIL slvt_over_cap: unexpected report in $work/slvt_over_cap.log"
    exit 1
fi
echo "ok slvt_over_cap: $(tail -n 1 "$work/slvt_over_cap.log")"
