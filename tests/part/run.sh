#!/usr/bin/env bash
# Partition smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/part_sim}
cases=${CASES:-$root/tests/cases/cases.json}
extra_cases=$root/tests/part/extra_cases.json
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Take the clock-gate cell model out of the kit library
mkdir -p "$build_dir"
{
    sed -n '/^primitive altos_latch (/,/^endprimitive/p' "$kit_cells"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit_cells"
} > "$build_dir/icg_cell.v"
if ! grep -q "module ICGx1_ASAP7_75t_R" "$build_dir/icg_cell.v"; then
    echo "run: clock-gate cell not found in $kit_cells"
    exit 1
fi

# Build the simulator
echo "run: building in $build_dir"
verilator --binary --timing --assert -j 4 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module kva_part_tb \
    -Mdir "$build_dir/obj" \
    "$build_dir/icg_cell.v" \
    "$root/rtl/common/clock_gate.sv" \
    "$root"/rtl/macros/*.sv \
    "$root"/rtl/part/*.sv \
    "$root/tests/part/kva_part_tb.sv" \
    > "$build_dir/build.log" 2>&1 || {
    tail -n 40 "$build_dir/build.log"
    echo "run: build failed"
    exit 1
}

# Runs: case file, case, channel, plusargs
runs_all=(
    "$cases small 3 +latency_min=8 +latency_max=256"
    "$cases lengths 0 +latency_min=8 +latency_max=256"
    "$cases lengths 1 +latency_min=8 +latency_max=40"
    "$cases lengths 2 +latency_min=8 +latency_max=256"
    "$cases lengths 5 +latency_min=8 +latency_max=256 +bad_tag=5000"
    "$cases lengths 7 +latency_min=8 +latency_max=256 +ready=60"
    "$cases lengths 3 +latency_min=8 +latency_max=8"
    "$cases lengths 4 +latency_min=30 +latency_max=256"
    "$cases empty 0 +latency_min=8 +latency_max=256"
    "$cases back2back 4 +latency_min=8 +latency_max=256"
    "$cases low 1 +latency_min=8 +latency_max=256"
    "$cases low 3 +latency_min=8 +latency_max=128"
    "$cases back2back 1 +latency_min=8 +latency_max=256"
    "$cases back2back 2 +latency_min=8 +latency_max=256 +ready=80"
    "$cases workload 6 +latency_min=8 +latency_max=256"
    "$extra_cases hold 0 +latency_min=8 +latency_max=8"
    "$extra_cases hold 1 +latency_min=8 +latency_max=256"
    "$extra_cases hold 2 +latency_min=8 +latency_max=8 +ready=100"
    "$extra_cases hold 0 +latency_min=8 +latency_max=8 +ready=100"
    "$extra_cases guard 0 +latency_min=8 +latency_max=256"
    "$extra_cases guard 1 +latency_min=8 +latency_max=64 +ready=70"
    "$cases step_time 0 +latency_min=8 +latency_max=8 +ready=100"
    "$cases workload 2 +latency_min=8 +latency_max=8 +ready=100"
    "$cases lengths 6 +latency_min=8 +latency_max=256 +reset_at=3000"
    "$cases workload 1 +latency_min=100 +latency_max=256 +reset_at=20000"
    "$cases small 5 +latency_min=20 +latency_max=20 +ready=100"
)

# Pick runs by name with RUNS="case_channel ..."
runs=()
for entry in "${runs_all[@]}"; do
    read -r _ case channel _ <<< "$entry"
    if [ -z "${RUNS:-}" ] || [[ " $RUNS " == *" ${case}_${channel} "* ]]; then
        runs+=("$entry")
    fi
done

passed=0
failed=0
for entry in "${runs[@]}"; do
    read -r case_file case channel plusargs <<< "$entry"
    name="${case}_${channel}"
    run_dir="$build_dir/runs/$name-$((passed + failed + 1))"
    mkdir -p "$run_dir"
    count=$(python3 "$root/tests/part/make_setup.py" --cases "$case_file" --case "$case" \
        --channel "$channel" --out "$run_dir")
    echo "run: $name ($count record words) $plusargs"
    # shellcheck disable=SC2086
    if timeout 60 "$build_dir/obj/Vkva_part_tb" +setup="$run_dir/setup.hex" \
        +expect="$run_dir/expect.hex" +count="$count" $plusargs \
        +verilator+seed+$((passed + failed + 1)) +verilator+rand+reset+2 \
        > "$run_dir/sim.log" 2>&1 && grep -q "^1 passed, 0 failed" "$run_dir/sim.log"; then
        grep -E "kva_part_tb: .* (requests|pins)" "$run_dir/sim.log" || true
        echo "run: $name PASS"
        passed=$((passed + 1))
    else
        tail -n 20 "$run_dir/sim.log"
        echo "run: $name FAIL"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
