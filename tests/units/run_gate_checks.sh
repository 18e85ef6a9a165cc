#!/bin/sh
# ============================================================================
# run_gate_checks.sh - open and spoiled clock gate runs of one unit
# ============================================================================

# Usage: tests/units/run_gate_checks.sh UNIT
# Runs after run_datapath_unit.sh, whose simulator it reuses. The unit's
# test must pass with +open_gate, which holds test_mode high. Each line of
# the unit's file spoiled_gates gives a name, a kind and a sed edit of the
# unit's enable. A variant of kind term drops an enable term. It must fail
# by the gate check assertions, and by the outputs with assertions off. A
# variant of kind open holds the gate open. Its outputs must pass, and the
# test must fail by the count of gated edges alone.

set -eu

unit=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top-datapath/units/$unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
variants=$root/tests/units/$unit/spoiled_gates

[ -x "$build/obj/sim" ] || { echo "$unit: no simulator, run run_datapath_unit.sh first"; exit 1; }
[ -f "$variants" ] || { echo "$unit: no file spoiled_gates"; exit 1; }

# open gate
"$build/obj/sim" +open_gate > "$build/open_gate.log" 2>&1 || true
if ! grep -q "^PASS ${unit}_tb" "$build/open_gate.log" || grep -q "Assertion failed" "$build/open_gate.log"; then
    echo "$unit: test failed with the gate held open by test_mode, see $build/open_gate.log"
    exit 1
fi
echo "$unit: passed with test_mode high, $(grep -m1 '^datapath clock' "$build/open_gate.log")"

# build_variant DIRECTORY FLAGS
build_variant() {
    verilator --binary --timing $2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL \
        -Mdir "$1/obj" -o "sim" \
        --top-module "${unit}_tb" \
        "$build/kit.vlt" \
        "$root/rtl/channel/channel_pkg.sv" \
        "$root/rtl/common/sram_2048x64.sv" \
        "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$root/tb/cell_models.sv" \
        "$root/rtl/common/clock_gate.sv" \
        "$directory/$unit.sv" \
        "$root/tests/units/$unit/${unit}_tb.sv" \
        > "$1/build.log" 2>&1 || { cat "$1/build.log"; echo "$unit: variant $name did not build"; exit 1; }
}

checks=0
while read -r name kind edit; do
    directory=$build/spoiled/$name
    mkdir -p "$directory/assert" "$directory/plain"
    sed "$edit" "$root/rtl/top/$unit.sv" > "$directory/$unit.sv"
    if cmp -s "$directory/$unit.sv" "$root/rtl/top/$unit.sv"; then
        echo "$unit: variant $name: the edit changed nothing"
        exit 1
    fi

    build_variant "$directory/assert" --assert
    "$directory/assert/obj/sim" > "$directory/assert.log" 2>&1 || true
    gate_check=$(grep -n "every load of a gated group" "$directory/$unit.sv" | cut -d: -f1)
    fired=$(grep -o -m1 "$unit.sv:[0-9]*: Assertion failed" "$directory/assert.log" | cut -d: -f2 || true)
    edges=$(grep -c "^ERROR.*datapath clock rose" "$directory/assert.log" || true)
    others=$(grep "^ERROR" "$directory/assert.log" | grep -vc "datapath clock rose" || true)

    case $kind in
        term)
            if [ -z "$fired" ] || [ -z "$gate_check" ] || [ "$fired" -le "$gate_check" ]; then
                echo "$unit: variant $name: no gate check assertion fired, see $directory/assert.log"
                exit 1
            fi
            build_variant "$directory/plain" --no-assert
            "$directory/plain/obj/sim" > "$directory/plain.log" 2>&1 || true
            others=$(grep "^ERROR" "$directory/plain.log" | grep -vc "datapath clock rose" || true)
            if grep -q "^PASS" "$directory/plain.log" || [ "$others" -eq 0 ]; then
                echo "$unit: variant $name: no output differs with assertions off, see $directory/plain.log"
                exit 1
            fi
            echo "$unit: variant $name failed by the assertion at line $fired and by $others output errors"
            ;;
        open)
            if [ -n "$fired" ] || grep -q "Assertion failed" "$directory/assert.log" \
                    || [ "$others" -ne 0 ] || [ "$edges" -eq 0 ] || grep -q "^PASS" "$directory/assert.log"; then
                echo "$unit: variant $name: expected to fail by the gated edge count alone, see $directory/assert.log"
                exit 1
            fi
            echo "$unit: variant $name kept every output and failed by the gated edge count ($edges errors)"
            ;;
        *)
            echo "$unit: variant $name: unknown kind $kind"
            exit 1
            ;;
    esac
    checks=$((checks + 1))
done < "$variants"

[ "$checks" -gt 0 ] || { echo "$unit: spoiled_gates lists no variant"; exit 1; }
echo "$unit: gate checks passed, $checks spoiled variants failed as required"
