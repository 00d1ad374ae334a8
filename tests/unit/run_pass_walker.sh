#!/bin/bash
# Build and run the pass walker unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl/part}
build=${BUILD_DIR:-$root/build/unit/pass_walker}
mkdir -p "$build"

echo "run_pass_walker: building in $build"
verilator --binary --timing --assert -j "${UNIT_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module pass_walker_tb -Mdir "$build" -o pass_walker_tb \
    "$rtl_dir/pass_walker.sv" \
    "$root/tests/unit/pass_walker_tb.sv" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

echo "run_pass_walker: running"
set +e
timeout 60 "$build/pass_walker_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# A run that ends without its summary counts as one failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
    summary="0 passed, 1 failed"
fi
echo "$summary"
[ "$status" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]
