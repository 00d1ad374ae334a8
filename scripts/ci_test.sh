#!/usr/bin/env bash
# Continuous-integration test sequence
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Check a signoff verdict line
signoff_step() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci

# Start the flow in the background: partition placement with its checks, then early sign-off
(
    set -e
    make part-gpl
    make part-early
    make top-early
) > build/ci/flow.log 2>&1 &
flow_pid=$!

# Check the tools
step tools bash scripts/check_tools.sh

# Check the model and the committed cases
step model make model-test
step cases bash scripts/check_cases.sh

# Run the unit benches
step unit make unit

# Run the bench and the mutants under signoff at both levels
step bench-part signoff_step build/ci/part_bench.log signoff run signoff/kva_part.toml --only lock,design,bench --out build/signoff/kva_part.bench
step bench-top signoff_step build/ci/top_bench.log signoff run signoff/kva_top.toml --only lock,design,bench --out build/signoff/kva_top.bench
step mutants-part signoff_step build/ci/part_mutants.log signoff run signoff/kva_part.toml --only mutants -j 4 --out build/signoff/kva_part.mutants
step mutants-top signoff_step build/ci/top_mutants.log signoff run signoff/kva_top.toml --only mutants -j 4 --out build/signoff/kva_top.mutants

# Check line and branch coverage under signoff at both levels
step coverage-part signoff_step build/ci/part_coverage.log signoff run signoff/kva_part.toml --only coverage -j 4 -v --out build/signoff/kva_part.coverage
step coverage-top signoff_step build/ci/top_coverage.log signoff run signoff/kva_top.toml --only coverage -j 4 -v --out build/signoff/kva_top.coverage

# Wait for the flow
echo "=== waiting for the flow (log in build/ci/flow.log)"
step flow wait "$flow_pid"
tail -n 40 build/ci/flow.log

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
