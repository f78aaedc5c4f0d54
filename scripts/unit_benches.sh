#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# unit_benches.sh : ring and dual-clock FIFO unit benches
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${UNITS_OUT:-build/checks/units}
mkdir -p "$out"
common=${RTL_COMMON:-rtl/common}
failed=0

# Build one bench with the real synchronizer and one with a synchronizer that
# resolves a changing bit one cycle late at random, which makes the levels
# leave a reset in different cycles.
build() {
    local name=$1 top=$2 sync=$3
    shift 3
    verilator --binary --timing -j 2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        -Mdir "$out/$name" -o "$top" "$sync" "$@" > "$out/$name.build.log" 2>&1 \
        || { echo "units: $name does not build, see $out/$name.build.log"; return 1; }
}

run() {
    local name=$1 program=$2
    shift 2
    local log="$out/$name.log"
    if ! timeout 300 "$program" "$@" > "$log" 2>&1; then
        echo "units: $name FAILED (exit or time-out), see $log"
        failed=$((failed + 1))
        return
    fi
    if ! grep -q "^TB PASS" "$log" || grep -q -E "^(ERROR|TB FAIL)" "$log"; then
        echo "units: $name FAILED: $(grep -m1 -E 'ERROR|TB FAIL' "$log")"
        failed=$((failed + 1))
        return
    fi
    echo "units: $name passed"
}

ring_files=(tests/ring/ring_tb.sv $common/ring_pkg.sv $common/trout_reset_sync.sv $common/trout_dcfifo.sv
            $common/ring_framer.sv $common/ring_agent.sv $common/ring_bridge.sv $common/ring_node.sv $common/ring_root.sv)
fifo_files=(tests/fifo/fifo_tb.sv $common/trout_reset_sync.sv $common/trout_dcfifo.sv)

build ring ring_tb $common/trout_sync.sv "${ring_files[@]}" || exit 1
build ring_late ring_tb tests/ring/sync_late.sv "${ring_files[@]}" || exit 1
build fifo fifo_tb $common/trout_sync.sv "${fifo_files[@]}" || exit 1
build fifo_late fifo_tb tests/ring/sync_late.sv "${fifo_files[@]}" || exit 1

for seed in 1 2 3 4; do
    run "ring_seed$seed" "$out/ring/ring_tb" +seed=$seed
    run "ring_late_seed$seed" "$out/ring_late/ring_tb" +seed=$seed
done

# The reference FIFO sequence runs at 10 ns and 4 ns; the others are random
# traffic with resets of the specification's minimum length.
run fifo_reference "$out/fifo/fifo_tb" +wper=10000 +rper=4000 +seed=1 +rlen=114000 +iter=300
run fifo_core_to_ring "$out/fifo_late/fifo_tb" +wper=1250 +rper=5000 +seed=2 +rlen=40000 +iter=1000
run fifo_ring_to_core "$out/fifo_late/fifo_tb" +wper=5000 +rper=1250 +seed=3 +rlen=40000 +iter=1000

echo "units: $failed failed"
[ "$failed" -eq 0 ]
