#!/bin/sh
# ============================================================================
# run.sh - sample FIFO unit test with single-domain resets
# ============================================================================

# Usage: tests/units/sample_fifo/run.sh
# Runs three seeds, which must pass, and one with an expected value spoiled
# (+corrupt), which must fail.

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/channel/units/sample_fifo

mkdir -p "$build"

# assertions read the asynchronous resets in disable iff
verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wall -Wno-fatal -Wno-SYNCASYNCNET \
    -Mdir "$build/obj" -o sim \
    --top-module sample_fifo_tb \
    "$root/rtl/common/sync_cell.sv" \
    "$root/rtl/channel/sample_fifo.sv" \
    "$root/tests/units/sample_fifo/sample_fifo_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0

# as written
for seed in 1 2 3; do
    "$build/obj/sim" +verilator+seed+$seed > "$build/seed$seed.log" 2>&1 || true
    grep -v "^-" "$build/seed$seed.log"
    tail -n 5 "$build/seed$seed.log" | grep -q "^BENCH PASS" || { echo "sample_fifo: seed $seed failed"; status=1; }
done

# with one expected value spoiled
"$build/obj/sim" +verilator+seed+1 +corrupt > "$build/spoiled.log" 2>&1 || true
if grep -q "^BENCH PASS" "$build/spoiled.log"; then
    echo "sample_fifo: spoiled expected value was not detected"
    status=1
else
    grep -m 2 "expected\|BENCH FAIL" "$build/spoiled.log"
fi

[ $status -eq 0 ] && echo "sample_fifo: passed, and failed as required on the spoiled run"
exit $status
