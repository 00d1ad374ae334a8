#!/usr/bin/env bash
# Flat timing at both corners and in both modes
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/flat_timing.sh [--orfs] [--no-spef] [--out DIR]" >&2
    exit 2
}

# inputs: sign-off layouts by default, or the flow's final results
source_kind=signoff
spef=yes
out=build/flat_timing
while [ $# -gt 0 ]; do
    case $1 in
        --orfs) source_kind=orfs ;;
        --no-spef) spef=no ;;
        --out) shift; [ $# -gt 0 ] || usage; out=$1 ;;
        *) usage ;;
    esac
    shift
done

if [ "$source_kind" = orfs ]; then
    results=build/flow/NAME/results/asap7/NAME/base
    export KVA_TOP_NETLIST=${KVA_TOP_NETLIST:-${results//NAME/kva_top}/6_final.v}
    export KVA_PART_NETLIST=${KVA_PART_NETLIST:-${results//NAME/kva_part}/6_final.v}
    top_spef=${results//NAME/kva_top}/6_final.spef
    part_spef=${results//NAME/kva_part}/6_final.spef
else
    # a sign-off run's folder, by default the one that a whole run writes
    top_signoff=${KVA_SIGNOFF_TOP:-build/signoff/kva_top}
    part_signoff=${KVA_SIGNOFF_PART:-build/signoff/kva_part}
    export KVA_TOP_NETLIST=${KVA_TOP_NETLIST:-$top_signoff/layout/final.v}
    export KVA_PART_NETLIST=${KVA_PART_NETLIST:-$part_signoff/layout/final.v}
    top_spef=$top_signoff/parasitics/CORNER.spef
    part_spef=$part_signoff/parasitics/CORNER.spef
fi
if [ "$spef" = no ]; then
    top_spef=none
    part_spef=none
fi
mkdir -p "$out"

# One session a corner and mode, two at a time. Each loads one corner only,
# and OpenSTA crashed when a second mode's SDC was read into a session.
cpus=${KVA_CPUS:-}
run_session() {
    local mode=$1 corner=$2
    local pin=()
    [ -n "$cpus" ] && pin=(taskset -c "$cpus")
    echo "flat_timing: starting $mode $corner, log $out/${mode}_$corner.log"
    KVA_MODE=$mode KVA_CORNER=$corner KVA_REPORT=$out/${mode}_$corner.rpt \
        KVA_TOP_SPEF=${top_spef//CORNER/$corner} KVA_PART_SPEF=${part_spef//CORNER/$corner} \
        "${pin[@]}" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
}

status=0
for mode in func shift; do
    run_session "$mode" SS &
    slow_pid=$!
    run_session "$mode" FF &
    fast_pid=$!
    wait $slow_pid || status=1
    wait $fast_pid || status=1
done

# summary of every session
for mode in func shift; do
    for corner in SS FF; do
        log=$out/${mode}_$corner.log
        echo "=== $mode $corner"
        grep -E '^(ok: |FAIL|parasitics)' "$log"
        if ! grep -q -E "^flat_timing $mode $corner: (PASS|FAIL)$" "$log"; then
            echo "FAIL: the $mode $corner session ended without a verdict, see $log"
            status=1
        fi
    done
done
if [ $status -ne 0 ]; then
    echo "flat_timing: FAIL"
    exit 1
fi
echo "flat_timing: PASS"
