#!/bin/sh
# ============================================================================
# run_datapath_unit.sh - lint and test one top-level data-path unit
# ============================================================================

# Usage: tests/units/run_datapath_unit.sh UNIT
# The unit is linted first. Its test then runs in Verilator as written,
# where it must pass, and with +corrupt, which spoils one expected value and
# must make it fail. Each line of the unit's optional file faults names a
# stimulus fault that an RTL assertion must stop. Icarus then runs the test
# once more in four states, where an unknown output fails a check.

set -eu

unit=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top-datapath/units/$unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

# the kit SRAM model is read as a library, its own warnings are not ours
cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$sram/*"
VLT

# lint of the unit, channel_pkg holds parameters that other units use
verilator --lint-only -Wall -Wno-UNUSEDPARAM -DFUNCTIONAL \
    --top-module "$unit" \
    "$build/kit.vlt" \
    "$root/rtl/channel/channel_pkg.sv" \
    "$root/rtl/common/sram_2048x64.sv" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/rtl/top/$unit.sv" \
    > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; echo "$unit: lint failed"; exit 1; }
echo "$unit: lint clean"

sources="$root/rtl/channel/channel_pkg.sv
         $root/rtl/common/sram_2048x64.sv
         $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
         $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
         $root/rtl/top/$unit.sv
         $root/tests/units/$unit/${unit}_tb.sv"

verilator --binary --timing --assert -j 4 -Wall -Wno-fatal \
    -DFUNCTIONAL \
    -Mdir "$build/obj" -o "sim" \
    --top-module "${unit}_tb" \
    "$build/kit.vlt" $sources \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# as written
"$build/obj/sim" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^PASS ${unit}_tb" "$build/run.log" || { echo "$unit: test failed"; exit 1; }

# with one expected value spoiled
"$build/obj/sim" +corrupt > "$build/corrupt.log" 2>&1 || true
if grep -q "^PASS" "$build/corrupt.log"; then
    echo "$unit: spoiled expected value was not detected"
    exit 1
fi
grep "^FAIL\|^ERROR" "$build/corrupt.log" | head -3

# with each stimulus fault
if [ -f "$root/tests/units/$unit/faults" ]; then
    while read -r fault; do
        name=$(echo "$fault" | tr -d '+')
        "$build/obj/sim" "$fault" > "$build/$name.log" 2>&1 || true
        if ! grep -q "Assertion failed" "$build/$name.log"; then
            echo "$unit: fault $fault was not stopped by an assertion"
            exit 1
        fi
        grep -m 1 "Assertion failed" "$build/$name.log"
    done < "$root/tests/units/$unit/faults"
fi

# four states
iverilog -g2012 -DFUNCTIONAL -o "$build/icarus.vvp" -s "${unit}_tb" $sources \
    > "$build/icarus_build.log" 2>&1 || { cat "$build/icarus_build.log"; exit 1; }
vvp -n "$build/icarus.vvp" > "$build/icarus.log" 2>&1 || true
grep -q "^PASS ${unit}_tb" "$build/icarus.log" || { tail -20 "$build/icarus.log"; echo "$unit: Icarus run failed"; exit 1; }
echo "$unit: Icarus four-state run passed"

echo "$unit: passed, and failed as required on each spoiled run"
