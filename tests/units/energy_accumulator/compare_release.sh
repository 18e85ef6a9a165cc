#!/bin/sh
# ============================================================================
# compare_release.sh - energy_accumulator against release 1.0 cycle by cycle
# ============================================================================

# Usage: tests/units/energy_accumulator/compare_release.sh
# Release 1.0's energy_accumulator is taken from commit 83b1911 under the
# name energy_accumulator_release. Both run on the same stimulus without a
# lost hypothesis, where every output and SRAM access must agree in every
# cycle, and then with one lost hypothesis, where they must differ.

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top-datapath/units/energy_accumulator/compare
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
release=83b1911

mkdir -p "$build"

git -C "$root" show "$release:rtl/top/energy_accumulator.sv" \
    | sed 's/^module energy_accumulator$/module energy_accumulator_release/' \
    > "$build/energy_accumulator_release.sv"
grep -q "^module energy_accumulator_release$" "$build/energy_accumulator_release.sv" \
    || { echo "compare: release module not renamed"; exit 1; }

cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$sram/*"
VLT

verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -DFUNCTIONAL \
    -Mdir "$build/obj" -o "sim" \
    --top-module energy_accumulator_compare_tb \
    "$build/kit.vlt" \
    "$root/rtl/channel/channel_pkg.sv" \
    "$root/rtl/common/sram_2048x64.sv" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/rtl/top/energy_accumulator.sv" \
    "$build/energy_accumulator_release.sv" \
    "$root/tests/units/energy_accumulator/energy_accumulator_compare_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/sim" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^PASS energy_accumulator_compare_tb" "$build/run.log" || { echo "compare: outputs differ"; exit 1; }

"$build/obj/sim" +lost > "$build/lost.log" 2>&1 || true
if grep -q "^PASS" "$build/lost.log"; then
    echo "compare: a lost hypothesis made no difference"
    exit 1
fi
grep -m 3 "^ERROR\|^FAIL" "$build/lost.log"

echo "compare: equal to release 1.0 without lost hypotheses, different with one"
