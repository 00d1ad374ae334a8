#!/bin/bash
# Build and run the station unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
station_rtl=${STATION_RTL:-$root/rtl/top/part_station.sv}
build=$root/build/unit/station
mkdir -p "$build"

echo "run_station: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module station_tb -Mdir "$build" -o station_tb \
    "$root/tests/unit/icg_cell_model.sv" \
    "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/top/req_station.sv" \
    "$station_rtl" \
    "$root/tests/unit/station_tb.sv" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

echo "run_station: running"
set +e
"$build/station_tb" +verilator+seed+${SEED:-1} 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# A run that ends without its summary counts as one failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
    summary="0 passed, 1 failed"
fi
echo "$summary"
[ "$status" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]
