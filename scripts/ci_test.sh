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

# Check the tools
step tools bash scripts/check_tools.sh

# Check the model and the committed cases
step model make model-test
step cases bash scripts/check_cases.sh

# Run the unit benches
step unit make unit

# Run the bench under signoff at both levels
step bench-part signoff_step build/ci/part_bench.log signoff run signoff/kva_part.toml --only lock,design,bench
step bench-top signoff_step build/ci/top_bench.log signoff run signoff/kva_top.toml --only lock,design,bench

# Place the partition and check its floorplan
step part-gpl make part-gpl
step floorplan make part-check

# Check the constraints early at both levels
step early-part make part-early
step early-top make top-early

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
