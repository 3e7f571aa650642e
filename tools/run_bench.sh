#!/bin/bash
# ==============================================================================
# run_bench.sh: Poppy build and runs of the testbench
# ==============================================================================
# usage: run_bench.sh WORK THREADS [PLUSARGS]
set -uo pipefail

work=$1
threads=$2
extra=${3:-}
top=amo_proxy_tb
runs=tb/runs.txt

if [ ! -s $runs ]; then
    echo "bench: $runs is missing or empty" >&2
    exit 1
fi

mkdir -p "$work"
rm -rf "$work/obj" "$work"/run_*.log

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

if ! poppy verilate --binary --timing -Wno-fatal --top-module $top -j "$threads" \
        -Mdir "$work/obj" -f rtl/rtl.f models/*.sv tb/amo_ref.sv tb/amo_proxy_tb.sv \
        > "$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log" >&2
    echo "bench: the build failed, see $work/build.log" >&2
    exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line is BENCH PASS. Lines that start with "- "
# are the simulator's own notes on $finish and are skipped.
passed=0
failed=0
number=0
while IFS= read -r plusargs; do
    [ -z "${plusargs// }" ] && continue
    number=$((number + 1))
    log=$work/run_$number.log
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/V$top" $plusargs $extra > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "PASS  $plusargs"
    else
        failed=$((failed + 1))
        echo "FAIL  $plusargs  (exit $status, see $log)"
    fi
done < $runs

echo "bench: $passed passed, $failed failed"
[ $number -gt 0 ] && [ $failed -eq 0 ]
