#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# late_bench_cases.sh : late-change bench must fail on each planted bug
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

late=${BUILD_ROOT:-build}/late
out=${BUILD_ROOT:-build}/late_cases
jobs=${BENCH_JOBS:-3}
failed=0

cases=(
    late_clear_wins
    late_doubling
    late_lower_wraps
    late_no_clamp
    late_one_bank_wraps
    late_sat_clear_wins
    late_sat_never
    late_sat_on_reach
    late_upper_wraps
    late_version0
)

for part in rtl tb model trout_slice_bench.json; do
    if [ ! -e "$late/$part" ]; then
        echo "late_bench_cases: $late/$part is missing (make late-rtl late-tb)"
        exit 1
    fi
done

for name in "${cases[@]}"; do
    copy=$out/$name
    rm -rf "$copy"
    mkdir -p "$copy/build/late"
    cp -r designs signoff constraints "$copy"/
    cp -r "$late/rtl" "$late/tb" "$late/model" "$copy/build/late"/

    # The ECO configuration names build/late/trout_slice_bench.json, whose
    # paths make writes from BUILD_ROOT. Paths into the late tree are moved
    # to the copy's build/late, so the run cannot read the unpatched RTL.
    if ! "${PYTHON:-python3}" - "$late" "$late/trout_slice_bench.json" "$copy/build/late/trout_slice_bench.json" <<'EOF'
import json, os, sys

late = os.path.realpath(sys.argv[1])
design = json.load(open(sys.argv[2]))

def moved(path):
    relative = os.path.relpath(os.path.realpath(path), late)
    if relative.startswith(".."):
        return path
    return "build/late/" + relative

for group in (design, design["bench"]):
    for key in ("files", "inc"):
        group[key] = [moved(path) for path in group.get(key, [])]
json.dump(design, open(sys.argv[3], "w"), indent=2)
EOF
    then
        echo "late_bench_cases: $name: the design file could not be moved to the copy"
        failed=$((failed + 1))
        continue
    fi

    if ! patch -s -d "$copy/build/late" -p1 --no-backup-if-mismatch < tests/cases/$name.patch; then
        echo "late_bench_cases: $name does not apply"
        failed=$((failed + 1))
        continue
    fi

    (cd "$copy" && signoff run signoff/trout_slice_eco.toml --only bench -j "$jobs" --out bench_run > bench.log 2>&1)
    if grep -Eq '^(PASS +bench |SIGNOFF PASS)' "$copy/bench.log"; then
        echo "late_bench_cases: $name passed the late-change bench, which must catch it"
        failed=$((failed + 1))
    elif grep -Eq '^FAIL +bench ' "$copy/bench.log"; then
        echo "late_bench_cases: $name caught by the late-change bench"
    else
        echo "late_bench_cases: $name gave no bench verdict; see $copy/bench.log"
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ]
