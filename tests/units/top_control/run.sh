#!/bin/sh
# Builds and runs the top-level control test with Verilator. The partitions
# and the combining units are taken from the directory given as the second
# argument, so that it runs with port-list stubs while they are written.
# Usage: tests/units/top_control/run.sh [build directory] [unit directory]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/top-control/units/top_control}
units=${2:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps --assert --no-sched-zero-delay -j 4 -Wno-fatal \
    -DFUNCTIONAL --top-module top_control_tb -Mdir "$build" \
    tb/cell_models.sv rtl/channel/channel_pkg.sv rtl/common/*.sv \
    $(ls "$units"/channel/*.sv | grep -v channel_pkg) \
    rtl/top/reset_sync.sv rtl/top/reset_bridge.sv rtl/top/clock_divider.sv \
    rtl/top/apb_regs.sv rtl/top/adc_start_sync.sv rtl/top/search_control.sv \
    rtl/top/report_stream.sv rtl/top/cell_search.sv \
    "$units"/top/energy_combiner.sv "$units"/top/energy_accumulator.sv \
    "$units"/top/lag_combiner.sv "$units"/top/peak_sorter.sv "$units"/top/cp_combiner.sv \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    tests/units/top_control/top_control_tb.sv > "$build/build.log"
"$build/Vtop_control_tb" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
