#!/usr/bin/env bash
# Lane and alignment tree unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl/part}
build_dir=${BUILD_DIR:-$root/build/unit/align_tree}
seed=${SEED:-1}

# Build the simulator
echo "run_align_tree: building in $build_dir"
mkdir -p "$build_dir"
verilator --binary --timing -j 4 \
    -Wno-fatal -Wno-UNUSEDPARAM \
    --x-assign unique --x-initial unique \
    --top-module align_tree_tb \
    -Mdir "$build_dir/obj" \
    "$rtl_dir/lane.sv" \
    "$rtl_dir/align_tree.sv" \
    "$root/tests/unit/align_tree_tb.sv" \
    > "$build_dir/build.log" 2>&1 || {
    tail -n 40 "$build_dir/build.log"
    echo "run_align_tree: build failed"
    exit 1
}

# Run with random initial register contents
echo "run_align_tree: running seed $seed"
timeout 60 "$build_dir/obj/Valign_tree_tb" +seed="$seed" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build_dir/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
    echo "run_align_tree: simulation exited with status $status"
    exit 1
fi

# Require the summary line
if ! grep -q "passed, 0 failed" "$build_dir/run.log"; then
    echo "run_align_tree: no passing summary"
    exit 1
fi
echo "run_align_tree: PASS"
