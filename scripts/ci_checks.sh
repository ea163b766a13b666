#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build/rcc}"
CORES="${CORES:-4}"                  # sign-off function checks
EARLY_CORES="${EARLY_CORES:-6}"      # early sign-off, one per mode and corner
BENCH_THREADS="${BENCH_THREADS:-2}"
FLOW_THREADS="${FLOW_THREADS:-10}"   # flow through global placement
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
        --out build/signoff/ci_function 2>&1 | tee build/ci_signoff_function.log
    verdict build/ci_signoff_function.log
}


early_checks() {
    signoff run signoff/rcc.toml --early "$BUILD/3_1_global_place.odb" -j "$EARLY_CORES" 2>&1 \
        | tee build/ci_signoff_early.log
    verdict build/ci_signoff_early.log
}

# The function checks and the bench run beside the flow, on their own cores,
# and report once the flow's steps are done.
background() {
    local name="$1"
    local log="build/ci_${2}.log"
    shift 2
    ( start=$SECONDS
      if "$@" > "$log" 2>&1; then echo "pass $((SECONDS - start))"; else echo "FAIL $((SECONDS - start))"; fi \
        > "$log.result" ) &
    echo "$! $log $name" >> build/ci_background.txt
}

collect() {
    while read -r pid log name; do
        wait "$pid"
        echo "=== $name"
        cat "$log"
        if [ -f "$log.result" ] && read -r result seconds < "$log.result" && [ "$result" = pass ]; then
            passed=$((passed + 1))
            echo "=== $name: pass ($seconds s)"
        else
            failed=$((failed + 1))
            echo "=== $name: FAIL"
        fi
    done < build/ci_background.txt
}

# The early sign-off and the func and shift reports only read the placed
# database, so they run side by side once it is written.
flow_steps() {
    make global_place THREADS="$FLOW_THREADS"
    local status=$?
    background "early sign-off on the placed database" early early_checks
    [ "$status" -eq 0 ] && make -j 2 ci-place THREADS="$FLOW_THREADS"
}

rm -f build/ci_background.txt build/ci_*.log.result
background "sign-off: lock, design, bench, coverage, mutants" function function_checks
background "bench with the clock gate check" bench make sim THREADS="$BENCH_THREADS"
background "B stepping bench on the patched RTL" bench_b make sim-b THREADS="$BENCH_THREADS"
background "hand-written mutants of the A RTL" mutants make sim-mutants THREADS="$BENCH_THREADS"
step "flow through global placement" flow_steps
background "floorplan and scan targets" floorplan make check-floorplan
background "four-state reset simulation" reset make check-reset
collect

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
