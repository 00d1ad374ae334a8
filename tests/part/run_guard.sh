#!/usr/bin/env bash
# Partition guard bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl/part}
build_dir=${BUILD_DIR:-$root/build/part_guard}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Take the clock-gate cell model out of the kit library
mkdir -p "$build_dir"
{
    sed -n '/^primitive altos_latch (/,/^endprimitive/p' "$kit_cells"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit_cells"
} > "$build_dir/icg_cell.v"
if ! grep -q "module ICGx1_ASAP7_75t_R" "$build_dir/icg_cell.v"; then
    echo "run_guard: clock-gate cell not found in $kit_cells"
    exit 1
fi

# Build the simulator
echo "run_guard: building in $build_dir"
verilator --binary --timing --assert -j "${UNIT_JOBS:-2}" \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    --top-module kva_part_guard_tb \
    -Mdir "$build_dir/obj" \
    "$build_dir/icg_cell.v" \
    "$root/rtl/common/clock_gate.sv" \
    "$root"/rtl/macros/*.sv \
    "$rtl_dir"/*.sv \
    "$root/tests/part/kva_part_guard_tb.sv" \
    > "$build_dir/build.log" 2>&1 || {
    tail -n 40 "$build_dir/build.log"
    echo "run_guard: build failed"
    exit 1
}

# Run with random initial register contents
echo "run_guard: running"
set +e
timeout 120 "$build_dir/obj/Vkva_part_guard_tb" +period_ns=1.0 \
    +verilator+seed+${SEED:-1} +verilator+rand+reset+2 2>&1 | tee "$build_dir/run.log"
status=${PIPESTATUS[0]}
set -e

# Require the bench's own verdict as the last line
if [ "$status" -ne 0 ] || [ "$(grep -E '^BENCH ' "$build_dir/run.log" | tail -n 1)" != "BENCH PASS" ] \
    || grep -q "BENCH FAIL" "$build_dir/run.log"; then
    echo "run_guard: FAIL"
    exit 1
fi
echo "run_guard: PASS"
