#!/bin/sh
# ============================================================================
# synth.sh - ORFS synthesis of one level into build/LEVEL
# ============================================================================
#
# usage: synth.sh LEVEL

set -e

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/$level
work=$build/orfs
orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$root/flow/$level/config.mk WORK_HOME=$work"

results=$work/results/ihp-sg13g2/$level/base
reports=$work/reports/ihp-sg13g2/$level/base

# ORFS judges its own steps by date; the caller has judged by content. The
# netlist is the result: the floorplan stage reads it with the partition's
# views, which ORFS's own database step would not find.
$orfs clean_synth
$orfs "$results/1_2_yosys.v"
mkdir -p "$build/synth"
cp "$results/1_2_yosys.v" "$build/synth/1_synth.v"
cp "$reports/synth_stat.txt" "$build/synth/synth_stat.txt"

# Cells of each module instance, with and without ABC's buffers
awk '
    /^=== design hierarchy/ { module = ""; next }
    /^=== / { module = $2; next }
    module != "" && NF == 3 && $3 ~ /^sg13g2_|^RM_IHPSG13/ {
        cells[module] += $1
        if ($3 ~ /^sg13g2_buf_/) buffers[module] += $1
        if (!(module in seen)) { order[++count] = module; seen[module] = 1 }
    }
    END {
        printf "%-60s %8s %8s\n", "module", "cells", "no_buf"
        for (i = 1; i <= count; i++) {
            m = order[i]
            printf "%-60s %8d %8d\n", m, cells[m], cells[m] - buffers[m]
            total += cells[m]
            total_buffers += buffers[m]
        }
        printf "%-60s %8d %8d\n", "total", total, total - total_buffers
    }
' "$build/synth/synth_stat.txt" > "$build/synth/synth_cells.txt"
cat "$build/synth/synth_cells.txt"
