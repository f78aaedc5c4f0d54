#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_all.sh : both levels to GDS, sign-off and own checks
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-$PWD/build}
log_dir=$build/signoff_all
mkdir -p "$log_dir"
times=$log_dir/times.txt
: > "$times"

# Thread counts of the parts that run side by side, within 15 cores.
# The top's build and the late change's ECO run side by side after the slice;
# the ECO and its two sign-off runs are the longer chain, so it gets six.
slice_threads=${SLICE_THREADS:-14}
top_threads=${TOP_THREADS:-9}
slice_signoff_jobs=${SLICE_SIGNOFF_JOBS:-3}
top_signoff_jobs=${TOP_SIGNOFF_JOBS:-8}
eco_threads=${ECO_THREADS:-6}
eco_signoff_jobs=${ECO_SIGNOFF_JOBS:-3}
# LATE=0 leaves out the late change (its parts are then listed as not run,
# and the run fails), so that the frozen design can take every core.
late=${LATE:-1}

# Each part runs to its end and leaves its status and wall time.
part() {
    local name=$1
    shift
    local started=$SECONDS
    echo "signoff: $name started at $(date -u +%H:%M:%S)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "$name pass $((SECONDS - started))" >> "$times"
        echo "signoff: $name passed ($((SECONDS - started)) s)"
    else
        echo "$name FAIL $((SECONDS - started))" >> "$times"
        echo "signoff: $name FAILED ($((SECONDS - started)) s); last lines of $log_dir/$name.log:"
        tail -n 20 "$log_dir/$name.log"
    fi
}

passed() { grep -q "^$1 pass " "$times"; }

# Waits until a part of another lane has ended, whatever its result.
await() {
    until grep -q "^$1 " "$times"; do sleep 20; done
}

# A sign-off run passes only on SIGNOFF PASS; OPEN and PARTIAL exit 0 too.
# Each run writes its figures with --record. The release bars (--release)
# compare the figures with the committed record, and signoff refuses them
# in a run that writes the record, so the release run is one of its own,
# after the record is committed (make release).
signoff_pass() {
    local output config=$1
    shift
    echo "signoff run $config $*"
    output=$(mktemp)
    signoff run "$config" "$@" > "$output" 2>&1
    cat "$output"
    grep -q '^SIGNOFF PASS' "$output"
    local verdict=$?
    rm -f "$output"
    return $verdict
}

# =============================================================================
# Slice
# =============================================================================

started=$SECONDS
part slice_build make slice-gds slice-views FLOW_THREADS="$slice_threads"
if ! passed slice_build; then
    echo "signoff: the slice did not build, so nothing else runs"
    exit 1
fi

# =============================================================================
# Slice sign-off and checks beside the top's build
# =============================================================================

(
    part slice_signoff signoff_pass signoff/trout_slice.toml -j "$slice_signoff_jobs" --record \
        --out "$build/signoff/trout_slice"
    part late_change make check-late-change
    part latency_final make check-latency-final
    part scan_shift_slice make check-scan-shift-final-slice
    part handoff_slice make slice-handoff
) &
slice_lane=$!

# =============================================================================
# Late change: ECO on the routed slice, its sign-off and checks
# =============================================================================

# The ECO's own checks run beside its sign-off; the top's layout and flat
# timing with the ECO slice start as soon as the top is built; the top's
# sign-off on the ECO slice needs both and the ECO slice's sign-off report.
[ "$late" = 0 ] || (
    # The ECO slice's sign-off reads the patched bench's design file, which
    # no other part of this lane builds before it (the fifth make signoff's
    # ECO sign-off found it missing), so the part builds it.
    part late_eco make late-eco late-gds late-views late-tb late-signoff-config ECO_THREADS="$eco_threads"
    if passed late_eco; then
        (
            part late_abstract make check-abstract
            part late_lib_arcs make check-lib-arcs
            part late_change_eco make late-change-slack
            part late_latency make late-latency
            part late_scan_shift make late-scan-shift
            part late_reset_x make late-reset-x
            part late_floorplan make late-floorplan
            part late_eco_flops make test-late-eco-flops
            part late_bench_cases make test-late-bench-cases BENCH_JOBS=1
            part late_bench_classes make late-bench-classes BENCH_JOBS=1
        ) &
        late_checks=$!
        (
            await top_build
            if passed top_build; then
                part late_top_gds make late-top-gds
                part late_flat_timing make late-flat-timing FLAT_JOBS=3
                part handoff_eco make eco-handoff
            fi
        ) &
        late_top=$!
        part late_slice_signoff signoff_pass "$build/late/trout_slice_eco.toml" -j "$eco_signoff_jobs" --record \
            --out "$build/signoff/trout_slice_eco"
        wait "$late_top"
        if passed late_top_gds; then
            part late_top_signoff signoff_pass signoff/trout_top_eco.toml -j "$top_signoff_jobs" --record \
                --out "$build/signoff/trout_top_eco"
        fi
        wait "$late_checks"
    fi
) &
late_lane=$!
[ "$late" = 0 ] && echo "signoff: LATE=0, the late change is left out"

part top_build make top-gds top-views FLOW_THREADS="$top_threads"

# =============================================================================
# Top sign-off and the checks across both levels
# =============================================================================

if passed top_build; then
    (
        part flat_timing make flat-timing FLAT_JOBS=3
        part scan_shift_top make check-scan-shift-final-top
        part floorplan_final make check-floorplan-final
        part eco make check-eco
        part reset_x make check-reset-x
        part handoff_top make top-handoff
    ) &
    check_lane=$!

    part bump_sources make check-bump-sources
    wait "$slice_lane"
    if passed bump_sources; then
        part top_signoff signoff_pass signoff/trout_top.toml -j "$top_signoff_jobs" --record \
            --out "$build/signoff/trout_top"
    fi
    part ir_sum make check-ir-sum
    wait "$late_lane"
    wait "$check_lane"
else
    wait "$slice_lane"
    wait "$late_lane"
fi

# =============================================================================
# Summary
# =============================================================================

echo
echo "signoff: wall time of each part (s)"
column -t "$times"
echo "signoff: $((SECONDS - started)) s in all"
failed=$(awk '$2 != "pass" { print $1 }' "$times" | tr '\n' ' ')
for needed in slice_build slice_signoff top_build top_signoff late_change latency_final scan_shift_slice \
              flat_timing scan_shift_top floorplan_final eco reset_x bump_sources ir_sum \
              late_eco late_slice_signoff late_abstract late_lib_arcs late_change_eco late_latency \
              late_scan_shift late_reset_x late_floorplan late_eco_flops late_bench_cases late_bench_classes late_top_gds late_flat_timing late_top_signoff \
              handoff_slice handoff_top handoff_eco; do
    grep -q "^$needed " "$times" || failed="$failed $needed(not run)"
done
if [ -n "${failed// /}" ]; then
    echo "signoff: failed: $failed"
    exit 1
fi
echo "signoff: every level and own check passed"
