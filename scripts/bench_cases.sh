#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_cases.sh : benches must fail on each planted RTL bug
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BUILD_ROOT:-build}/checks/bench_cases
jobs=${BENCH_JOBS:-3}
failed=0

# Patch and the level whose bench must catch it
cases=(
    "node_second_access_not_ready trout_slice"
    "merge_no_saturation trout_top"
    "root_gap_accepted trout_top"
    "threshold_bit_stuck trout_top"
)

for entry in "${cases[@]}"; do
    read -r name level <<< "$entry"
    copy=$out/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl tb model designs signoff constraints "$copy"/
    if ! patch -s -d "$copy" -p1 < tests/cases/$name.patch; then
        echo "bench_cases: $name does not apply"
        failed=$((failed + 1))
        continue
    fi

    # The copy is a project of its own, so the run judges the patched RTL.
    (cd "$copy" && signoff run signoff/$level.toml --only bench -j "$jobs" --out bench_run > bench.log 2>&1)
    if grep -q '^SIGNOFF PASS' "$copy/bench.log"; then
        echo "bench_cases: $name passed the $level bench, which must catch it"
        failed=$((failed + 1))
    elif grep -Eq '^FAIL +bench ' "$copy/bench.log"; then
        echo "bench_cases: $name caught by the $level bench"
    else
        echo "bench_cases: $name gave no bench verdict; see $copy/bench.log"
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ]
