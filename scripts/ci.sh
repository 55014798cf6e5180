#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and the count at the end
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/steps.txt
: >"$results"

# Steps run side by side, so each one's verdict goes to the results file.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name" >>"$results"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >>"$results"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL with every failure on the pending list.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j 4 --out "build/ci/signoff/$name"
}

# Reference model
step model python3 model/test_fec_model.py

# Own checks on their bad inputs
step slvt-bad-input bash tests/cases/slvt_over_cap.sh
step floorplan-bad-input make --no-print-directory tile-check-floorplan-test

# Function at both levels, beside the flow steps: the tile is tested where it stands, by the top's bench
(
    signoff_step tile-function signoff/fec_tile.toml --only lock,design,bench,mutants,coverage
    signoff_step top-function signoff/fec_top.toml --only lock,design,bench,mutants,coverage
) &
function_steps=$!

# Tile flow through global placement, with its stage checks and the floorplan and scan targets
step tile-flow make --no-print-directory ci-flow

# Constraints and taps on the placed tile, and on the synthesized top
step tile-place make --no-print-directory tile-place tile-abstract
signoff_step tile-early signoff/fec_tile.toml --early build/fec_tile/placed.odb
step top-synth make --no-print-directory top-synth
signoff_step top-early signoff/fec_top.toml --early build/fec_top/results/asap7/fec_top/base/1_2_yosys.v

# Clamps on every tile output of the synthesized top, and the check's own bad inputs
step clamps bash tests/cases/clamps_missing.sh build/fec_top/results/asap7/fec_top/base/1_2_yosys.v

wait "$function_steps"

passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: $(grep "^FAIL" "$results" | cut -d' ' -f2 | tr '\n' ' ')"
    exit 1
fi
