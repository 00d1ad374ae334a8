#!/bin/bash
# Build and run the register port unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
reg_port_rtl=${REG_PORT_RTL:-$root/rtl/top/reg_port.sv}
build=${REG_PORT_BUILD:-$root/build/unit/reg_port}
mkdir -p "$build"

echo "run_reg_port: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module reg_port_tb -Mdir "$build" -o reg_port_tb \
    "$root/tests/unit/icg_cell_model.sv" \
    "$root/rtl/common/sync_cell.sv" \
    "$root/rtl/common/reset_sync.sv" \
    "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/top/register_bank.sv" \
    "$root/rtl/top/kva_regs.sv" \
    "$reg_port_rtl" \
    "$root/tests/unit/reg_port_tb.sv" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

echo "run_reg_port: running"
set +e
"$build/reg_port_tb" +verilator+seed+${SEED:-1} 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# A run that ends without its summary counts as one failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
    summary="0 passed, 1 failed"
fi
echo "$summary"
[ "$status" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]
