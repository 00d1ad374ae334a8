#!/usr/bin/env bash
# Top-level testbench build and runs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${OUT:-build/tb}
mkdir -p "$out/obj" "$out/logs"

# An argument picks the runs whose plusargs contain it, and one that starts with + is run as it
# stands (test=long is in no list). JOBS sets the runs at a time, NOBUILD reuses the last build
# and OUT moves the build folder.
pattern=${1:-}
jobs=${JOBS:-1}
if [ "$jobs" -gt 4 ]; then
    jobs=4
fi
period_ns=1.0
limit=300

# Pick the clock-gate cell model: a local behavioural one, else the kit's
icg=$out/icg_model.sv
if [ ! -f "$icg" ]; then
    icg=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi

# Build
if [ -z "${NOBUILD:-}" ]; then
    files=$(ls rtl/common/*_pkg.sv rtl/part/*_pkg.sv rtl/top/*_pkg.sv 2>/dev/null)
    files="$files $(ls rtl/common/*.sv rtl/macros/*.sv rtl/part/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$')"
    echo "building the testbench into $out/obj"
    start=$(date +%s.%N)
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module kva_top_tb -Mdir "$out/obj" -o kva_top_tb \
            $files "$icg" tb/kva_top_tb.sv > "$out/build.log" 2>&1; then
        grep -E '%Error' "$out/build.log" | head -20
        echo "build failed, see $out/build.log"
        exit 1
    fi
    echo "build took $(echo "$(date +%s.%N) - $start" | bc) s"
fi

# Runs
mapfile -t runs < <(python3 -c 'import json,sys; [print(r) for r in json.load(open("tb/plusargs.json"))]')

run_one() {
    local args=$1
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    local log=$out/logs/$name.log
    local start
    start=$(date +%s.%N)
    timeout "$limit" "$out/obj/kva_top_tb" $args +period_ns=$period_ns > "$log" 2>&1
    local rc=$?
    local seconds
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^%Warning' | tail -n 1)
    local verdict=PASS
    if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        verdict=FAIL
    fi
    printf '%-40s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-150)"
}

export -f run_one
export out period_ns limit

start=$(date +%s.%N)
selected=()
if [[ "$pattern" == +* ]]; then
    selected=("$pattern")
    limit=7200
else
    for args in "${runs[@]}"; do
        if [ -z "$pattern" ] || [[ "$args" == *"$pattern"* ]]; then
            selected+=("$args")
        fi
    done
fi
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
wall=$(echo "$(date +%s.%N) - $start" | bc)

cpu=$(awk '{for (i = 1; i <= NF; i++) if ($i == "s") s += $(i - 1)} END {printf "%.2f", s}' "$out/summary.txt")
failed=$(grep -c ' FAIL ' "$out/summary.txt")
echo "runs: ${#selected[@]}, failed: $failed, run time $cpu s in total, wall $wall s"
grep -h '^FIGURE' "$out"/logs/*.log 2>/dev/null | sort -u
[ "$failed" -eq 0 ]
