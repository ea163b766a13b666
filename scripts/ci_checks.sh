#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants, the bench with
# the clock gate check, the flow through
# global placement, the early sign-off run and the floorplan and scan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build/rcc}"
CORES="${CORES:-6}"
mkdir -p build
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# SIGNOFF PARTIAL is the best verdict of a run with --only or --early.
verdict() {
    tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
    signoff run signoff/rcc.toml --only lock,design,bench,coverage,mutants -j "$CORES" \
        --out build/signoff/ci_function 2>&1 | tee build/ci_function.log
    verdict build/ci_function.log
}

early_checks() {
    signoff run signoff/rcc.toml --early "$BUILD/3_1_global_place.odb" -j "$CORES" 2>&1 | tee build/ci_early.log
    verdict build/ci_early.log
}

step "sign-off: lock, design, bench, coverage, mutants" function_checks
step "bench with the clock gate check" make sim THREADS="$CORES"
step "flow through global placement" make ci-place
step "early sign-off on the placed database" early_checks
step "floorplan and scan targets" make check-floorplan
step "four-state reset simulation" make check-reset

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
