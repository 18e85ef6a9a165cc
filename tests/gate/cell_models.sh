#!/bin/bash
# ============================================================================
# cell_models.sh - kit cell models with a flop output delay
# ============================================================================
# usage: tests/gate/cell_models.sh FOLDER
#
# Writes a copy of the kit's standard cell models into FOLDER. Every flop
# and latch output gets a 0.1 ns delay, because with zero-delay models
# Icarus can update a flop behind a few clock buffers before a flop ahead
# of them has taken its old value, so bits are lost along a scan chain.

set -e

folder=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ -z "$folder" ] || [ ! -f "$kit/sg13g2_stdcell.v" ]; then
    echo "cell_models: usage cell_models.sh FOLDER, with the kit's models in $kit" >&2
    exit 1
fi
mkdir -p "$folder"

sed -E '/^module sg13g2_(s?df|dl)/,/^endmodule/ s/buf \((Q|Q_N), /buf #(0.1) (\1, /' \
    "$kit/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell.v"
cp "$kit/sg13g2_udp.v" "$folder/sg13g2_udp.v"

# every flop and latch output, as the kit release has them
delayed=$(grep -c 'buf #(0.1)' "$folder/sg13g2_stdcell.v")
if [ "$delayed" -ne 21 ]; then
    echo "cell_models: $delayed flop and latch outputs delayed, 21 expected" >&2
    exit 1
fi
