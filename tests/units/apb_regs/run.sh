#!/bin/sh
# Builds and runs the apb_regs unit test with Verilator: clk_div2 at its
# specified 68.5 MHz, then slower, which widens the windows after a reset.
# Usage: tests/units/apb_regs/run.sh [build directory]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/top-control/units/apb_regs}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps --assert --no-sched-zero-delay -j 4 -Wno-fatal \
    --top-module apb_regs_tb -Mdir "$build" \
    rtl/common/sync_cell.sv \
    rtl/top/reset_sync.sv rtl/top/reset_bridge.sv rtl/top/apb_regs.sv \
    tests/units/apb_regs/apb_regs_tb.sv > "$build/build.log"
for half in 7.3 11.3 17.1; do
    "$build/Vapb_regs_tb" +div2_half_ns=$half | tee "$build/run_$half.log"
    grep -q "^PASS" "$build/run_$half.log"
done
