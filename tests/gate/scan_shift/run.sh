#!/bin/bash
# ============================================================================
# run.sh - scan shift simulation through every chain
# ============================================================================
# usage: tests/gate/scan_shift/run.sh TOP_NETLIST CHANNEL_NETLIST
#
# Chains and lengths are traced from the netlists, then a random pattern is
# shifted at test_clk through all 20 chains of the top netlist with four
# partition netlists and the kit's SRAM models, and each scan_out is
# compared with its scan_in delayed by the chain's length. SIMULATOR=icarus
# runs it four-state with the kit's cell models instead of Verilator.
# A netlist in which one flop's scan enable is tied low must fail, for
# example:
#   sed '0,/\.SCE(scan_en)/s//.SCE(1'"'"'b0)/' build/h-sims/netlist/channel.v > build/h-sims/bad_channel.v
#   tests/gate/scan_shift/run.sh build/h-sims/netlist/cell_search.v build/h-sims/bad_channel.v

set -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: run.sh TOP_NETLIST CHANNEL_NETLIST"
top_netlist=$1
channel_netlist=$2
for netlist in "$top_netlist" "$channel_netlist"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
done
command -v python3 > /dev/null || fail "no python3 on PATH"

simulator=${SIMULATOR:-verilator}
build=build/h-sims/scan_shift_$simulator
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram" ] || fail "no SRAM models in $sram"
mkdir -p "$build"
rm -f "$build/chains.txt" "$build/record.txt"
start=$(date +%s)

# ============================================================================
# Chains from the netlists
# ============================================================================

tests/gate/cell_models.sh "$build/cells" || fail "cell models not written"
python3 tests/gate/scan_shift/trace_chains.py "$top_netlist" "$channel_netlist" \
    "$build/cells/sg13g2_stdcell.v" "$build/chains.txt" | tee "$build/trace.log" \
    || fail "chains not traced, see $build/trace.log"

# the longest chain, then 64 bits more on it and more on the others
longest=$(sort -k2 -n "$build/chains.txt" | tail -1 | cut -d' ' -f2)
[ -n "$longest" ] && [ "$longest" -gt 0 ] || fail "no chain length read"
cycles=$((longest + 64))
traced=$(date +%s)

# ============================================================================
# Build and run
# ============================================================================

# Verilator by default, with cells from the kit's Liberty (its Verilog
# models need Icarus) and the clock gate from tb/cell_models.sv, which
# Liberty leaves without a function. Icarus runs the same netlists four-state
# in about 17 minutes.
sram_models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
             $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
defines="-DFUNCTIONAL -DSHIFT_CYCLES=$cycles -DPATTERN_SEED=${PATTERN_SEED:-20}"
case "$simulator" in
    verilator)
        command -v verilator > /dev/null && command -v yosys > /dev/null || fail "no verilator or yosys on PATH"
        liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_mux2_2; write_verilog -noattr $build/liberty_cells.v" \
            > "$build/build.log" 2>&1 || fail "Liberty cells not written, see $build/build.log"
        rm -rf "$build/verilator"
        verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
            $defines -DRECORD_FILE="\"$build/record.txt\"" --top-module scan_shift_tb -Mdir "$build/verilator" \
            tb/cell_models.sv "$build/liberty_cells.v" $sram_models "$top_netlist" "$channel_netlist" \
            tests/gate/scan_shift/scan_shift_tb.sv >> "$build/build.log" 2>&1 \
            || { grep -E "%Error" "$build/build.log" | head -20; fail "verilator failed, see $build/build.log"; }
        built=$(date +%s)
        "$build/verilator/Vscan_shift_tb" > "$build/run.log" 2>&1 || fail "simulation failed, see $build/run.log"
        ;;
    icarus)
        command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "no iverilog or vvp on PATH"
        iverilog -g2012 $defines -DRECORD_FILE="\"$build/record.txt\"" -o "$build/scan_shift.vvp" -s scan_shift_tb \
            "$build/cells/sg13g2_stdcell.v" "$build/cells/sg13g2_udp.v" $sram_models \
            "$top_netlist" "$channel_netlist" tests/gate/scan_shift/scan_shift_tb.sv > "$build/build.log" 2>&1 \
            || { grep -v "sorry" "$build/build.log" | tail -20; fail "iverilog failed, see $build/build.log"; }
        built=$(date +%s)
        vvp -n "$build/scan_shift.vvp" > "$build/run.log" 2>&1 || fail "vvp failed, see $build/run.log"
        ;;
    *)
        fail "unknown simulator $simulator"
        ;;
esac
grep -q "^shifted $cycles cycles" "$build/run.log" || fail "shift did not finish, see $build/run.log"
simulated=$(date +%s)

python3 tests/gate/scan_shift/compare_shift.py "$build/chains.txt" "$build/record.txt" \
    | tee "$build/compare.log" || fail "see $build/compare.log"

echo "PASS scan_shift: 20 chains, $cycles edges in $simulator; trace $((traced - start)) s," \
     "build $((built - traced)) s, simulation $((simulated - built)) s"
