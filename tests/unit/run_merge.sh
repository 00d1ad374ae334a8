#!/bin/bash
# Build and run the merge unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
merge_rtl=${MERGE_RTL:-$root/rtl/top/merge.sv}
build=$root/build/unit/merge
mkdir -p "$build"

echo "run_merge: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module merge_tb -Mdir "$build" -o merge_tb \
    "$root/tests/unit/icg_cell_model.sv" \
    "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/top/req_station.sv" \
    "$merge_rtl" \
    "$root/tests/unit/merge_tb.sv" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

echo "run_merge: running"
set +e
"$build/merge_tb" +verilator+seed+${SEED:-1} 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# A run that ends without its summary counts as one failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
    summary="0 passed, 1 failed"
fi
echo "$summary"
[ "$status" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]
