#!/bin/sh
# ============================================================================
# run.sh - lint, build and run the cyclic-prefix correlator unit test
# ============================================================================
# usage: tests/units/cp_correlator/run.sh [--corrupt]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/units/cp_correlator"
build="$root/build/channel_correlators/cp_correlator"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

sources="$root/rtl/channel/channel_pkg.sv $root/rtl/common/sram_1024x64.sv $root/rtl/channel/cp_correlator.sv"
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verilator --lint-only -Wall -DFUNCTIONAL "$here/../correlator_lint.vlt" \
    --top-module cp_correlator $sources $models

python3 "$here/reference.py" --out "$build" "$@"

verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -DFUNCTIONAL "$here/../correlator_lint.vlt" \
    --top-module cp_correlator_tb --Mdir "$build/obj" -o cp_correlator_tb \
    $sources $models "$here/cp_correlator_tb.sv" > "$build/verilator.log"

"$build/obj/cp_correlator_tb" +folder="$build" $(cat "$build/plusargs.txt") | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"

# four-state run, unknown outputs after reset fail
iverilog -g2012 -DFUNCTIONAL -o "$build/cp_correlator_icarus" \
    $sources $models "$here/cp_correlator_tb.sv" > "$build/icarus.log" 2>&1
vvp -n "$build/cp_correlator_icarus" +folder="$build" $(cat "$build/plusargs.txt") | tee "$build/icarus_run.log"
grep -q "^PASS" "$build/icarus_run.log"
