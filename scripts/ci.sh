#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : landing checks in parallel lanes, one line a step
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
build_root=${BUILD_ROOT:-$(pwd -P)/build}
slice=$build_root/trout_slice
top=$build_root/trout_top

# =============================================================================
# Core budget
# =============================================================================

# CI_CORES is the budget of the whole run. Every lane holds a fixed number of
# cores, and a lane starts only when they are free, so the sum of the running
# lanes never exceeds the budget. OpenROAD takes its thread count (4) from the
# slice's flow configuration, so a placement lane needs 4 cores.
cores=${CI_CORES:-15}
place_cores=4
if ! [[ $cores =~ ^[0-9]+$ ]] || [ "$cores" -lt "$place_cores" ]; then
    echo "ci: CI_CORES must be a whole number of at least $place_cores, not '$cores'"
    exit 1
fi
top_function_cores=$((cores / 3))
slice_function_cores=$((cores / 7 > 0 ? cores / 7 : 1))
top_check_cores=2
unit_cores=2

# =============================================================================
# Steps
# =============================================================================

steps=(slice_synth top_synth top_function slice_gplace top_early reset_x latency
       reset_x_fails_on_bad_input latency_fails_on_bad_input ir_sum_fails_on_bad_input
       units units_fail_on_bad_input slice_function floorplan_targets
       floorplan_check_fails_on_bad_input place_checks_fail_on_bad_input slice_early)

# Every step leaves a status file (result, seconds, start and end within the
# run), so that a step that never ran is counted as failed.
step() {
    local name=$1
    shift
    local started=$SECONDS result
    if "$@" > "$log_dir/$name.log" 2>&1; then result=passed; else result=FAILED; fi
    local seconds=$((SECONDS - started))
    echo "$result $seconds $started $SECONDS" > "$log_dir/$name.status"
    echo "ci: $name $result ($seconds s)"
}

# A signoff verdict line must be present: an empty or cut log is a failure.
signoff_step() {
    local log=$1 jobs=$2
    shift 2
    signoff run -j "$jobs" "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log" || return 1
    return $status
}

# =============================================================================
# Lanes
# =============================================================================

# Both netlists are built before the other lanes start. A make checks every
# prerequisite of its target and rebuilds one that is out of date, and two
# makes must never build the same file at once. Later lanes therefore name
# the netlists and the placed slice as old files (make -o) wherever another
# lane's make reaches them too, which also holds after a failed build.
synthesis() {
    step slice_synth make slice-synth &
    step top_synth make top-synth
    wait $!
}

top_function() {
    step top_function signoff_step "$log_dir/top_function.out" "$top_function_cores" \
        signoff/trout_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
}

slice_function() {
    step slice_function signoff_step "$log_dir/slice_function.out" "$slice_function_cores" \
        signoff/trout_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
}

# Flow through global placement of the slice
slice_placement() {
    step slice_gplace make ci-place
}

# The top's early run judges the slice as a black box: its views come from
# the slice's own flow, which CI takes only through placement.
top_checks() {
    step top_early signoff_step "$log_dir/top_early.out" "$top_check_cores" \
        signoff/trout_top.toml --early build/trout_top/1_synth.v --out build/signoff/ci_top_early
    step reset_x make -o "$slice/1_synth.v" -o "$top/1_synth.v" check-reset-x
    step latency make -o "$slice/1_synth.v" check-latency
    step reset_x_fails_on_bad_input make test-reset-x
    step latency_fails_on_bad_input make test-latency
    step ir_sum_fails_on_bad_input make test-ir-sum
}

# Verilator builds each bench on two jobs
unit_benches() {
    step units make check-units
    step units_fail_on_bad_input make test-units
}

floorplan_checks() {
    step floorplan_targets make -o "$slice/3_1_gplace.odb" ci-check-floorplan
    step floorplan_check_fails_on_bad_input make -o "$slice/3_1_gplace.odb" test-check-floorplan
}

place_checks() {
    step place_checks_fail_on_bad_input make -o "$slice/3_1_gplace.odb" test-place-checks
    step slice_early signoff_step "$log_dir/slice_early.out" "$place_cores" \
        signoff/trout_slice.toml --early build/trout_slice/3_1_gplace.odb --out build/signoff/ci_slice_early
}

# =============================================================================
# Scheduling
# =============================================================================

free_cores=$cores
crashed=()
declare -A lane_pid lane_cores lane_name

# Starts a lane in the background once its cores are free
lane() {
    local count=$1 name=$2
    while [ "$free_cores" -lt "$count" ]; do reap || return 1; done
    free_cores=$((free_cores - count))
    "$name" &
    lane_pid[$name]=$!
    lane_cores[$!]=$count
    lane_name[$!]=$name
}

# Waits for any lane to end and takes its cores back
reap() {
    local pid="" status
    [ "${#lane_cores[@]}" -gt 0 ] || return 1
    wait -n -p pid "${!lane_cores[@]}"
    status=$?
    [ -n "$pid" ] || return 1
    free_cores=$((free_cores + lane_cores[$pid]))
    if [ "$status" -ne 0 ]; then
        crashed+=("${lane_name[$pid]}")
        echo "ci: lane ${lane_name[$pid]} ended with exit $status"
    fi
    unset "lane_cores[$pid]"
}

# Waits for one lane, or for every lane without an argument
finish() {
    if [ $# -eq 0 ]; then
        while [ "${#lane_cores[@]}" -gt 0 ]; do reap || break; done
        return
    fi
    local pid=${lane_pid[$1]:-}
    while [ -n "$pid" ] && [ -n "${lane_cores[$pid]:-}" ]; do reap || break; done
}

echo "ci: $cores cores"

# Synthesis of both levels, function of the top
lane 2 synthesis
lane "$top_function_cores" top_function
finish synthesis

# Slice placement, top early run, simulations and unit benches
lane "$place_cores" slice_placement
lane "$top_check_cores" top_checks
lane "$slice_function_cores" slice_function
lane "$unit_cores" unit_benches
finish slice_placement

# Checks on the placed slice
lane "$place_cores" floorplan_checks
lane "$place_cores" place_checks
finish

# =============================================================================
# Summary
# =============================================================================

passed=0
failures=()
for name in "${steps[@]}"; do
    result=missing
    [ -f "$log_dir/$name.status" ] && read -r result _ < "$log_dir/$name.status"
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done

for name in "${failures[@]}"; do
    echo
    if [ -f "$log_dir/$name.status" ]; then
        echo "ci: last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    else
        echo "ci: $name did not run"
    fi
done

echo
echo "ci: total $SECONDS s"
if [ "${#failures[@]}" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
if [ "${#crashed[@]}" -ne 0 ]; then
    echo "ci: crashed lanes: ${crashed[*]}"
fi
echo "ci: $passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ] && [ "${#crashed[@]}" -eq 0 ]
