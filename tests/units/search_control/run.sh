#!/bin/sh
# Builds and runs the search_control and report_stream unit test with Verilator.
# Usage: tests/units/search_control/run.sh [build directory]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/top-control/units/search_control}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps --assert --no-sched-zero-delay -j 4 -Wno-fatal \
    --top-module search_control_tb -Mdir "$build" \
    rtl/channel/channel_pkg.sv rtl/common/sync_cell.sv \
    rtl/top/reset_sync.sv rtl/top/reset_bridge.sv rtl/top/search_control.sv \
    rtl/top/report_stream.sv tests/units/search_control/search_control_tb.sv > "$build/build.log"
"$build/Vsearch_control_tb" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
