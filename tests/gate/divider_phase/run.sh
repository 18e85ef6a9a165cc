#!/bin/bash
# ============================================================================
# run.sh - divider phase simulation after reset and scan shift
# ============================================================================
# usage: tests/gate/divider_phase/run.sh [--rtl FOLDER] [--top NETLIST] [--channel NETLIST]
#
# With no option the whole design runs at RTL from rtl/. --top replaces the
# top's RTL by its netlist and --channel the partition's, with the kit's
# cell models. --rtl takes the RTL from another folder. A copy in which
# clk_div4 opens one edge early must fail, for example:
#   cp -r rtl build/h-sims/bad_divider
#   sed -i 's/div4_next <= phase == 2.d1;/div4_next <= phase == 2'"'"'d2;/' build/h-sims/bad_divider/top/clock_divider.sv
#   tests/gate/divider_phase/run.sh --rtl build/h-sims/bad_divider

set -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

fail() {
    echo "FAIL divider_phase: $*"
    exit 1
}

rtl=rtl
top_netlist=""
channel_netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl=$2; shift 2 ;;
        --top)     top_netlist=$2; shift 2 ;;
        --channel) channel_netlist=$2; shift 2 ;;
        *)         fail "unknown argument $1" ;;
    esac
done

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
for netlist in $top_netlist $channel_netlist; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
done

if [ -n "$top_netlist$channel_netlist" ]; then
    build=build/h-sims/divider_phase_gate
else
    build=build/h-sims/divider_phase_rtl
fi
mkdir -p "$build"

# ============================================================================
# Sources
# ============================================================================

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram" ] || fail "no SRAM models in $sram"
sources="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
         $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"

# RTL in the order of design.json, less the levels given as netlists
rtl_files=$(python3 -c "
import json
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', '$rtl/', 1))
") || fail "design.json not read"
if [ -n "$top_netlist" ]; then
    rtl_files=$(echo "$rtl_files" | grep -v "^$rtl/top/")
fi
if [ -n "$channel_netlist" ]; then
    rtl_files=$(echo "$rtl/channel/channel_pkg.sv"; echo "$rtl_files" | grep -v "^$rtl/channel/")
fi
if [ -n "$top_netlist" ] && [ -n "$channel_netlist" ]; then
    rtl_files=""
fi
for file in $rtl_files; do
    [ -f "$file" ] || fail "missing $file"
done

# Kit models once a netlist is in, else the testbench's cell models
if [ -n "$top_netlist$channel_netlist" ]; then
    tests/gate/cell_models.sh "$build/cells" || fail "cell models not written"
    sources="$sources $build/cells/sg13g2_stdcell.v $build/cells/sg13g2_udp.v"
else
    sources="$sources tb/cell_models.sv"
fi
sources="$sources $rtl_files $top_netlist $channel_netlist"

# ============================================================================
# Gate outputs, by RTL or netlist name
# ============================================================================

gate_pin() {
    local netlist=$1 scope=$2 rtl_path=$3 cell=$4
    if [ -n "$netlist" ]; then
        grep -q "^ *sg13g2_slgcp_1 \\\\${cell//\//\\/}/u_cell " "$netlist" \
            || fail "no clock gate $cell/u_cell in $netlist"
        echo "${scope}\\${cell}/u_cell .GCLK"
    else
        echo "${scope}${rtl_path}.u_cell.GCLK"
    fi
}

probes=$build/probes.svh
: > "$probes"
for kind in core div2 div4; do
    echo "assign ${kind}_gate[0] = $(gate_pin "$top_netlist" dut. \
        u_clock_divider.u_${kind}_gate u_clock_divider/u_${kind}_gate);" >> "$probes"
    for c in 0 1 2 3; do
        echo "assign ${kind}_gate[$((c + 1))] = $(gate_pin "$channel_netlist" dut.u_channel$c. \
            u_clock_gates.u_gate_$kind u_clock_gates/u_gate_$kind);" >> "$probes"
    done
done

# ============================================================================
# Build and run
# ============================================================================

start=$(date +%s)
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DGATE_SETS=5 \
    -I "$build" -o "$build/divider_phase.vvp" -s divider_phase_tb \
    $sources tests/gate/divider_phase/divider_phase_tb.sv > "$build/build.log" 2>&1 \
    || { grep -v "sorry" "$build/build.log" | tail -20; fail "iverilog failed, see $build/build.log"; }
built=$(date +%s)

vvp -n "$build/divider_phase.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(ERROR|PASS|FAIL|phase|gate sets)" "$build/run.log" | head -60
[ $status -eq 0 ] || fail "vvp exit $status"

# an RTL assertion ($error) fails the run as well
grep -q "^ERROR" "$build/run.log" && fail "errors in $build/run.log"
grep -q "^PASS divider_phase" "$build/run.log" || fail "no verdict in $build/run.log"
echo "PASS divider_phase: 5 gate sets in phase, build $((built - start)) s, run $(( $(date +%s) - built )) s"
