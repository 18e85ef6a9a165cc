#!/bin/bash
# ============================================================================
# run.sh - PSS correlator unit test, LANES 2 and 4
# ============================================================================

set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
unit=$root/tests/units/pss_correlator
build=$root/build/pss_correlator/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python=${PYTHON:-python3}
failures=0

mkdir -p "$build"
cd "$root"

# generated table up to date
"$python" model/gen_pss_coefficients.py "$build/pss_coefficients.sv" > /dev/null
if cmp -s "$build/pss_coefficients.sv" rtl/channel/pss_coefficients.sv; then
    echo "ok    pss_coefficients.sv matches its generator"
else
    echo "FAIL  pss_coefficients.sv differs from model/gen_pss_coefficients.py output"
    failures=$((failures + 1))
fi

# lint of both units, LANES as committed
for top in window_buffer pss_correlator; do
    verilator --lint-only -Wall -DFUNCTIONAL "$unit/lint.vlt" \
        rtl/channel/channel_pkg.sv rtl/common/sram_64x64.sv \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        rtl/channel/pss_coefficients.sv rtl/channel/window_buffer.sv rtl/channel/pss_correlator.sv \
        --top-module "$top" || { echo "LINT FAIL $top"; failures=$((failures + 1)); }
done

# one simulator per lane count, the package copied with LANES changed; a
# second argument names a spoiled copy of the correlator, a third its edit
build_bench() {
    local lanes=$1 suffix=${2:-} edit=${3:-}
    local directory=$build/lanes$lanes$suffix
    local correlator=rtl/channel/pss_correlator.sv
    mkdir -p "$directory"
    sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/channel/channel_pkg.sv > "$directory/channel_pkg.sv"
    if [ -n "$edit" ]; then
        correlator=$directory/pss_correlator.sv
        sed "$edit" rtl/channel/pss_correlator.sv > "$correlator"
        if cmp -s "$correlator" rtl/channel/pss_correlator.sv; then
            echo "FAIL  spoiled copy $suffix is unchanged"
            failures=$((failures + 1))
        fi
    fi
    verilator --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module tb_pss_correlator --Mdir "$directory/obj" \
        "$directory/channel_pkg.sv" rtl/common/sram_64x64.sv \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        rtl/channel/pss_coefficients.sv rtl/channel/window_buffer.sv "$correlator" \
        "$unit/tb_pss_correlator.sv" > "$directory/build.log" 2>&1 \
        || { echo "BUILD FAIL lanes $lanes, see $directory/build.log"; failures=$((failures + 1)); }
}

# run_case LANES NAME OUTCOME KIND FIRST COUNT FRAMES SHIFT [plusargs]
run_case() {
    local lanes=$1 name=$2 outcome=$3 kind=$4 first=$5 count=$6 frames=$7 shift=$8
    shift 8
    local directory=$build/lanes$lanes
    local samples=$directory/$name.samples.memh
    local expected=$directory/$name.expected.memh
    "$python" "$unit/reference.py" --kind "$kind" --first "$first" --count "$count" \
        --frames "$frames" --shift "$shift" --samples "$samples" --expected "$expected" > /dev/null
    local hypotheses
    hypotheses=$(wc -l < "$expected")
    "$directory/obj/Vtb_pss_correlator" +samples="$samples" +expected="$expected" +first="$first" \
        +count="$count" +hypotheses="$hypotheses" +frames="$frames" +shift="$shift" "$@" \
        > "$directory/$name.log" 2>&1
    local result=fail
    if grep -q "^UNIT PASS" "$directory/$name.log" && ! grep -q -i "assertion failed\|%Error" "$directory/$name.log"; then
        result=pass
    fi
    local summary
    summary=$(grep -m1 -E "^LANES|Assertion failed|assert" "$directory/$name.log" | head -1)
    if [ "$result" = "$outcome" ]; then
        echo "ok    lanes $lanes $name ($outcome expected): $summary"
    else
        echo "FAIL  lanes $lanes $name: $outcome expected, got $result, see $directory/$name.log"
        failures=$((failures + 1))
    fi
}

for lanes in 2 4; do
    build_bench "$lanes"
    run_case "$lanes" random       pass random  9600  800 0 11
    run_case "$lanes" pss          pass pss     9600 1200 0 9
    run_case "$lanes" extreme_sat  pass extreme 9700  600 0 14
    run_case "$lanes" extreme      pass extreme 9700  600 0 20
    run_case "$lanes" search_end   pass random 19300  300 0 11
    run_case "$lanes" frame_wrap   pass random 19300  300 1 31
    run_case "$lanes" wrong        fail random  9600  400 0 11 +wrong_expected
done

# a short interval: queued hypothesis, late once, still within 80 cycles
run_case 2 late         pass random 9600 500 0 11 +short_at=300 +short_cycles=62 +late=1
run_case 4 late         pass random 9600 500 0 11 +short_at=300 +short_cycles=30 +late=1
# shorter: the waiting hypothesis takes over 80 cycles, which a late one may
run_case 2 late_too_far pass random 9600 500 0 11 +short_at=300 +short_cycles=56 +late=1
# with its bound spoiled to 40 cycles, the latency assertion must fire on
# hypotheses that did not wait
build_bench 2 _bound40 "s/<= 8'd80)/<= 8'd40)/"
run_case 2_bound40 bound40 fail random 9600 500 0 11
# two samples during one read burst: the window write assertion must fire
run_case 4 lost_write   fail random 9600 500 0 11 +short_at=300 +short_cycles=12 +short_count=2 +late=2

# four-state run with Icarus, LANES 2 and 4
for lanes in 2 4; do
    directory=$build/lanes$lanes
    iverilog -g2012 -DFUNCTIONAL -o "$directory/icarus" -s tb_pss_correlator \
        "$directory/channel_pkg.sv" rtl/common/sram_64x64.sv \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        rtl/channel/pss_coefficients.sv rtl/channel/window_buffer.sv rtl/channel/pss_correlator.sv \
        "$unit/tb_pss_correlator.sv" > "$directory/icarus.build.log" 2>&1 \
        || { echo "FAIL  Icarus build, lanes $lanes"; failures=$((failures + 1)); continue; }
    hypotheses=$(wc -l < "$directory/random.expected.memh")
    vvp -n "$directory/icarus" +samples="$directory/random.samples.memh" +expected="$directory/random.expected.memh" \
        +first=9600 +count=800 +hypotheses="$hypotheses" +frames=0 +shift=11 > "$directory/icarus.log" 2>&1
    if grep -q "^UNIT PASS" "$directory/icarus.log"; then
        echo "ok    lanes $lanes random, Icarus: $(grep -m1 '^LANES' "$directory/icarus.log")"
    else
        echo "FAIL  lanes $lanes random, Icarus, see $directory/icarus.log"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -eq 0 ]; then
    echo "PSS CORRELATOR UNIT PASS"
else
    echo "PSS CORRELATOR UNIT FAIL ($failures)"
    exit 1
fi
