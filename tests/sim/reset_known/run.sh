#!/bin/bash
# ============================================================================
# run.sh - four-state reset check of the top in Icarus
# ============================================================================
# usage: tests/sim/reset_known/run.sh [RTL folder]
#
# The RTL folder defaults to rtl/. A copy with one output register's reset
# removed must fail, for example:
#   cp -r rtl build/h-sims/bad_rtl
#   sed -i '/if (!rst_n) begin/,/end else/{/rpt_last  <= 1.b0;/d}' build/h-sims/bad_rtl/top/report_stream.sv
#   tests/sim/reset_known/run.sh build/h-sims/bad_rtl

set -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=build/h-sims/reset_known
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
    echo "FAIL reset_known: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -d "$sram" ] || fail "no SRAM models in $sram"

# Sources in the order of design.json, taken from the given folder
files=$(python3 -c "
import json
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', '$rtl/', 1))
") || fail "design.json not read"
for file in $files; do
    [ -f "$file" ] || fail "missing $file"
done

# Every output of the top must be on the testbench's checked list
outputs=$(grep -oE '^\s*output\s+logic\s*(\[[^]]*\])?\s*\w+' "$rtl/top/cell_search.sv" | awk '{print $NF}' | sort)
[ -n "$outputs" ] || fail "no output ports read from $rtl/top/cell_search.sv"

# Icarus leaves out the concurrent assertions and warns about constant
# selects in always_comb, which only widen the sensitivity
start=$(date +%s)
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$build/reset_known.vvp" -s reset_known_tb \
    tb/cell_models.sv $files \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    tests/sim/reset_known/reset_known_tb.sv > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "iverilog failed, see $build/build.log"; }

vvp -n "$build/reset_known.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(ERROR|PASS|FAIL|phase|outputs|samples)" "$build/run.log"
[ $status -eq 0 ] || fail "vvp exit $status"

checked=$(grep "^outputs checked:" "$build/run.log" | cut -d: -f2 | tr ' ' '\n' | sed '/^$/d' | sort)
missing=$(comm -23 <(echo "$outputs") <(echo "$checked"))
[ -z "$missing" ] || fail "outputs of the top not checked: $missing"

grep -q "^PASS reset_known" "$build/run.log" || fail "see $build/run.log"
echo "PASS reset_known: $(echo $outputs | wc -w) outputs known after every reset, $(( $(date +%s) - start )) s"
