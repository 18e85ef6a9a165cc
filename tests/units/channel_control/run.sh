#!/bin/sh
# ============================================================================
# run.sh - channel control unit test on gated clocks
# ============================================================================

# Usage: tests/units/channel_control/run.sh
# Runs the test, which must pass, and with one expected value spoiled
# (+corrupt), which must fail.

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/channel/units/channel_control

mkdir -p "$build"

# assertions read the asynchronous resets in disable iff; the cell models
# hold several modules in one file
verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wall -Wno-fatal -Wno-SYNCASYNCNET \
    -Mdir "$build/obj" -o sim \
    --top-module channel_control_tb \
    "$root/tb/cell_models.sv" \
    "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/channel/clock_gates.sv" \
    "$root/rtl/channel/channel_control.sv" \
    "$root/tests/units/channel_control/channel_control_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0

# as written
"$build/obj/sim" > "$build/run.log" 2>&1 || true
grep -v "^-" "$build/run.log"
tail -n 5 "$build/run.log" | grep -q "^BENCH PASS" || { echo "channel_control: failed"; status=1; }

# with one expected value spoiled
"$build/obj/sim" +corrupt > "$build/spoiled.log" 2>&1 || true
if grep -q "^BENCH PASS" "$build/spoiled.log"; then
    echo "channel_control: spoiled expected value was not detected"
    status=1
else
    grep -m 2 "expected\|BENCH FAIL" "$build/spoiled.log"
fi

[ $status -eq 0 ] && echo "channel_control: passed, and failed as required on the spoiled run"
exit $status
