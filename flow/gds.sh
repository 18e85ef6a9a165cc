#!/bin/sh
# ============================================================================
# gds.sh - stream the final DEF and merge the cells' GDS
# ============================================================================
#
# usage: gds.sh LEVEL
#
# The layer technology lists the LEFs relative to the DEF's folder, since
# KLayout reads them from there; from elsewhere the vias go missing with
# only a warning.

set -e

level=$1
project_dir=$(cd "$(dirname "$0")/.." && pwd)
final_dir=$project_dir/build/$level/final
platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# Memories of the level, as its settings name them
srams=$(sed -n 's/^set sram_masters {\(.*\)}$/\1/p' "$project_dir/flow/$level/settings.tcl")
if [ -z "$srams" ]; then
    srams=$(sed -n '/^set sram_masters {$/,/^}/p' "$project_dir/flow/$level/settings.tcl" | grep -v '[{}]')
fi
sram_lefs=""
sram_gds=""
for master in $srams; do
    sram_lefs="$sram_lefs $sram_dir/lef/$master.lef"
    sram_gds="$sram_gds $sram_dir/gds/$master.gds"
done

# The top places the routed partition from its abstract and GDS
block_lefs=""
block_gds=""
if [ "$level" = cell_search ]; then
    block_lefs="$project_dir/build/channel/abstract/channel.lef"
    block_gds="$final_dir/channel_cells.gds"

    # The merge adds cells of one name together. Kit cells are the same in
    # both levels, but the vias that each level's DEF defines are not, so
    # the partition's get a prefix of their own.
    "$PYTHON_EXE" - "$project_dir/build/channel/final/channel.gds" "$block_gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "channel_" + cell.name
        renamed += 1
layout.write(sys.argv[2])
print(f"partition vias renamed: {renamed}")
PYTHON
fi

# Layer technology with this level's LEFs
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform_dir/sg13g2.lyt" \
    --output "$final_dir/klayout.lyt" \
    --lef-files "$platform_dir/lef/sg13g2_tech.lef" "$platform_dir/lef/sg13g2_stdcell.lef" $sram_lefs $block_lefs \
    --reference-dir "$final_dir" \
    --map-files "$platform_dir/sg13g2.map"

# The SRAMs' bit cells that have no layout of their own, as the platform
# lists them
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
export GDS_ALLOW_EMPTY

klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$final_dir/$level.def" \
    -rd in_files="$platform_dir/gds/sg13g2_stdcell.gds $sram_gds $block_gds" \
    -rd seal_file="" \
    -rd out_file="$final_dir/$level.gds" \
    -rd tech_file="$final_dir/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
