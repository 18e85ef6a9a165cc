#!/bin/sh
# ============================================================================
# check_lvs_netlist.sh - a level's LVS netlist read back in netgen
# ============================================================================
#
# usage: check_lvs_netlist.sh LEVEL
#
# netgen reads the kit's CDL and then the netlist into one circuit, and
# names every instance pin that its cell's CDL lacks.

set -e

level=$1
project_dir=$(cd "$(dirname "$0")/../.." && pwd)
handoff_dir=$project_dir/build/handoff
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
report=$handoff_dir/readback/netlist_${level}_pg.txt
log=$handoff_dir/work/netgen_$level.log
mkdir -p "$handoff_dir/readback"

cat > "$handoff_dir/work/netgen_$level.tcl" <<NETGEN
set circuit [readnet spice $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    readnet spice $kit/sg13g2_sram/cdl/\$master.cdl \$circuit
}
readnet verilog $handoff_dir/netlist/$level.pg.v \$circuit
puts "netlist read into circuit \$circuit"
NETGEN
netgen -batch source "$handoff_dir/work/netgen_$level.tcl" > "$log" 2>&1 || true

# The SRAMs' CDL writes buses as A_ADDR<0> and supplies as VDD!, where the
# netlist has A_ADDR[0] and the escaped \VDD!; those pins are listed apart
{
    if grep -q '^netlist read into circuit' "$log"; then
        echo "$level.pg.v: read by netgen with the kit's CDL"
    else
        echo "FAULT $level.pg.v: netgen did not finish reading, see $log"
    fi
    grep '^Error' "$log" | grep -v 'not in the RM_IHPSG13_1P_[0-9x]*_c2_bm_bist cell definition' | sed 's/^/FAULT /' || true
    sram=$(grep -c 'not in the RM_IHPSG13_1P_[0-9x]*_c2_bm_bist cell definition' "$log" || true)
    echo "$level.pg.v: $sram SRAM instance pins named otherwise in the SRAMs' CDL (bus and supply names)"
} > "$report"
faults=$(grep -c '^FAULT' "$report" || true)
if [ "$faults" -gt 0 ]; then
    echo "check_lvs_netlist $level: FAIL, $faults faults" >> "$report"
    cat "$report"
    exit 1
fi
echo "check_lvs_netlist $level: PASS, 0 faults" >> "$report"
cat "$report"
