#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# late_bench_classes.sh : late-change bin map at other class counts
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

late=${BUILD_ROOT:-build}/late
out=${BUILD_ROOT:-build}/late_classes
jobs=${BENCH_JOBS:-3}
counts=${LATE_CLASS_COUNTS:-8 10 12}
failed=0

for part in rtl tb model trout_slice_bench.json; do
    if [ ! -e "$late/$part" ]; then
        echo "late_bench_classes: $late/$part is missing (make late-rtl late-tb)"
        exit 1
    fi
done

for classes in $counts; do
    bins=$((256 / classes))
    copy=$out/classes_$classes
    rm -rf "$copy"
    mkdir -p "$copy/build/late"
    cp -r designs signoff constraints "$copy"/
    cp -r "$late/rtl" "$late/tb" "$late/model" "$copy/build/late"/

    # Class count of the copy
    package=$copy/build/late/rtl/slice/trout_pkg.sv
    sed -i -E "s/^(  localparam int NUM_CLASSES = )[0-9]+;/\1$classes;/" "$package"
    if ! grep -Eq "^  localparam int NUM_CLASSES = $classes;" "$package"; then
        echo "late_bench_classes: NUM_CLASSES of $package could not be set to $classes"
        failed=$((failed + 1))
        continue
    fi

    # Paths into the late tree move to the copy's build/late, as in
    # late_bench_cases.sh, and the bin map run is the only run.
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
design["bench"]["plusargs"] = ["+test=late_bins +version=1"]
json.dump(design, open(sys.argv[3], "w"), indent=2)
EOF
    then
        echo "late_bench_classes: $classes classes: the design file could not be written"
        failed=$((failed + 1))
        continue
    fi

    (cd "$copy" && signoff run signoff/trout_slice_eco.toml --only bench -j "$jobs" --out bench_run > bench.log 2>&1)
    if grep -Eq '^PASS +bench ' "$copy/bench.log"; then
        echo "late_bench_classes: late_bins passed at $classes classes (BINS $bins)"
    elif grep -Eq '^FAIL +bench ' "$copy/bench.log"; then
        echo "late_bench_classes: late_bins failed at $classes classes (BINS $bins); see $copy/bench.log"
        failed=$((failed + 1))
    else
        echo "late_bench_classes: no bench verdict at $classes classes (BINS $bins); see $copy/bench.log"
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ]
