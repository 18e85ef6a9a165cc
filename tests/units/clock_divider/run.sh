#!/bin/sh
# Builds and runs the clock_divider unit test with Verilator.
# Usage: tests/units/clock_divider/run.sh [build directory]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/top-control/units/clock_divider}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps --assert --no-sched-zero-delay -j 4 -Wno-fatal --top-module clock_divider_tb \
    -Mdir "$build" \
    tb/cell_models.sv rtl/common/clock_gate.sv rtl/common/sync_cell.sv \
    rtl/top/reset_sync.sv rtl/top/clock_divider.sv \
    tests/units/clock_divider/clock_divider_tb.sv > "$build/build.log"
"$build/Vclock_divider_tb" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
