#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : landing checks, one line a step
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Each step runs to the end, so that one failure does not hide the others.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - started)) s); last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# A signoff verdict line must be present: an empty or cut log is a failure.
signoff_step() {
    local log=$1
    shift
    signoff run -j "${CI_CORES:-8}" "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log" || return 1
    return $status
}

# Function: lock, design, bench, coverage and mutants at both levels
step slice_function signoff_step "$log_dir/slice_function.out" \
    signoff/trout_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
step top_function signoff_step "$log_dir/top_function.out" \
    signoff/trout_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# Flow through global placement of the slice
step slice_gplace make ci-place
step place_checks_fail_on_bad_input make test-place-checks
step floorplan_targets make ci-check-floorplan
step floorplan_check_fails_on_bad_input make test-check-floorplan

# Early sign-off of every level
step slice_early signoff_step "$log_dir/slice_early.out" \
    signoff/trout_slice.toml --early build/trout_slice/3_1_gplace.odb --out build/signoff/ci_slice_early
# The top's early run judges the slice as a black box: its views come from
# the slice's own flow, which CI takes only through placement.
step top_synth make top-synth
step top_early signoff_step "$log_dir/top_early.out" \
    signoff/trout_top.toml --early build/trout_top/1_synth.v --out build/signoff/ci_top_early

# Four-state reset simulation of both levels, and its bad input
step reset_x make check-reset-x
step reset_x_fails_on_bad_input make test-reset-x

# Latency from the slice pins to the counter, and the bad inputs of the
# latency and IR sum checks
step latency make check-latency
step latency_fails_on_bad_input make test-latency
step ir_sum_fails_on_bad_input make test-ir-sum

# Ring and FIFO unit benches, and their bad input
step units make check-units
step units_fail_on_bad_input make test-units

echo
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
