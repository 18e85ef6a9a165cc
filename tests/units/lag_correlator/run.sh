#!/bin/sh
# ============================================================================
# run.sh - lint, build and run the long-lag correlator unit test
# ============================================================================
# usage: tests/units/lag_correlator/run.sh [--corrupt]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/units/lag_correlator"
build="$root/build/channel_correlators/lag_correlator"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

sources="$root/rtl/channel/channel_pkg.sv $root/rtl/common/sram_2048x64.sv $root/rtl/channel/lag_correlator.sv"
models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verilator --lint-only -Wall -DFUNCTIONAL "$here/../correlator_lint.vlt" \
    --top-module lag_correlator $sources $models

verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -DFUNCTIONAL "$here/../correlator_lint.vlt" \
    --top-module lag_correlator_tb --Mdir "$build/obj" -o lag_correlator_tb \
    $sources $models "$here/lag_correlator_tb.sv" > "$build/verilator.log"

# no shift, saturating metrics, then the full width of the sum
for shift in 0 16 26; do
    python3 "$here/reference.py" --out "$build/shift$shift" --lag-shift $shift "$@"
    "$build/obj/lag_correlator_tb" +folder="$build/shift$shift" $(cat "$build/shift$shift/plusargs.txt") \
        | tee "$build/shift$shift/run.log"
    grep -q "^PASS" "$build/shift$shift/run.log"
done

# four-state run, unknown outputs after reset fail
iverilog -g2012 -DFUNCTIONAL -o "$build/lag_correlator_icarus" \
    $sources $models "$here/lag_correlator_tb.sv" > "$build/icarus.log" 2>&1
vvp -n "$build/lag_correlator_icarus" +folder="$build/shift16" $(cat "$build/shift16/plusargs.txt") \
    | tee "$build/shift16/icarus.log"
grep -q "^PASS" "$build/shift16/icarus.log"
