#!/bin/sh
# The reset check must fail on a copy of the RTL in which the bvalid register has lost its reset
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$root/build/checks/cases/reset_x_no_reset
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/"
if ! patch -p1 -d "$copy" < "$root/tests/cases/reset_x_no_reset.patch" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "FAIL reset_x_no_reset: the patch does not apply to the RTL"
    exit 1
fi

if RTL_ROOT=$copy RESET_X_WORK=$copy/work "$root/tests/reset_x/run.sh" > "$copy/run.log" 2>&1; then
    echo "FAIL reset_x_no_reset: the check passed (log $copy/run.log)"
    exit 1
fi
if ! grep -q "axi_bvalid is unknown" "$copy/run.log"; then
    echo "FAIL reset_x_no_reset: no unknown axi_bvalid in $copy/run.log"
    exit 1
fi
echo "ok reset_x_no_reset: $(grep -m 1 "axi_bvalid is unknown" "$copy/run.log")"
