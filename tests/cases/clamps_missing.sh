#!/bin/sh
# The clamp check must fail on a top netlist with one clamp taken out and on netlists it cannot judge
set -u

if [ $# -ne 1 ]; then
    echo "usage: tests/cases/clamps_missing.sh NETLIST" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/cases
python=${PYTHON:-python3}
mkdir -p "$work"
status=0

expect() {
    name=$1
    verdict=$2
    pattern=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    result=$?
    if [ "$verdict" = pass ] && [ "$result" -ne 0 ]; then
        echo "FAIL $name: the check failed on a good netlist (log $work/$name.log)"
        status=1
    elif [ "$verdict" = fail ] && [ "$result" -eq 0 ]; then
        echo "FAIL $name: the check passed (log $work/$name.log)"
        status=1
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "FAIL $name: no '$pattern' in $work/$name.log"
        status=1
    else
        echo "ok $name: $(grep -m 1 -- "$pattern" "$work/$name.log")"
    fi
}

# The netlist as it is, then with the clamp of one data output taken out
expect clamps_netlist pass "check_clamps: PASS" "$python" "$root/scripts/check_clamps.py" "$1"
if ! "$python" "$root/tests/cases/clamps_missing.py" "$1" "$work/clamps_missing.v" --pin "u_tile6/out_data[200]"; then
    echo "FAIL clamps_missing: the netlist could not be edited"
    exit 1
fi
expect clamps_missing fail "FAIL u_tile6/out_data\[200\]: reaches" \
    "$python" "$root/scripts/check_clamps.py" "$work/clamps_missing.v"

# Netlists that cannot be judged
expect clamps_unparsed fail "unparsed text" "$python" "$root/scripts/check_clamps.py" "$root/tests/cases/clamps_unparsed.v"
expect clamps_no_tile fail "no fec_tile instance" \
    "$python" "$root/scripts/check_clamps.py" "$root/tests/cases/clamps_no_tile.v"

exit $status
