#!/bin/sh
# The power cycle must fail on a top netlist with the clamp of one tile scan_out taken out
set -u

if [ $# -ne 1 ]; then
    echo "usage: tests/cases/power_cycle_clamp_removed.sh NETLIST" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/cases/power_cycle_clamp_removed
python=${PYTHON:-python3}
mkdir -p "$work"

# Only a scan_out clamp shows in simulation: the data clamps sit behind the valid qualifiers and clock gates,
# which already hold back an unknown value with no clamp.
if ! "$python" "$root/tests/cases/clamps_missing.py" "$1" "$work/netlist.v" --pin "u_tile3/scan_out[1]"; then
    echo "FAIL power_cycle_clamp_removed: the netlist could not be edited"
    exit 1
fi
if POWER_CYCLE_WORK=$work "$root/tests/power_cycle/run.sh" "$work/netlist.v" > "$work/case.log" 2>&1; then
    echo "FAIL power_cycle_clamp_removed: the power cycle passed (log $work/case.log)"
    exit 1
fi
if ! grep -q "scan_out reads .*x.* outside scan mode" "$work/case.log"; then
    echo "FAIL power_cycle_clamp_removed: no unknown scan_out in $work/case.log"
    exit 1
fi
echo "ok power_cycle_clamp_removed: $(grep -m 1 "scan_out reads" "$work/case.log")"
