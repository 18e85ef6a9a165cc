#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh - the kit's antenna deck with diodes and drivers counted
# only from the metal that joins them
# ============================================================================
#
# The kit's antenna.drc clears a gate at every metal once any diode or
# driver is on its net, however high the metal that joins it. This writes a
# run-time copy of the deck, outside the project, in which each layer's
# area counts unless a diode of more than 0.16 um2 is joined to the gate by
# that layer or below, and the separate diode flag is dropped; then runs it
# on a GDS. The copy is made from the kit's deck at every run and is never
# committed.
#
# Usage: antenna_strict.sh GDS TOPCELL OUTPUT_DIR THREADS
# Writes OUTPUT_DIR/strict.drc, OUTPUT_DIR/antenna.lyrdb and
# OUTPUT_DIR/klayout.log. The verdict is antenna_report.py's.

set -euo pipefail

if [[ $# -ne 4 ]]; then
    echo "usage: antenna_strict.sh GDS TOPCELL OUTPUT_DIR THREADS" >&2
    exit 2
fi
gds=$1
topcell=$2
out=$3
threads=$4

deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $deck_dir/antenna.drc ]] || { echo "no antenna deck in $deck_dir" >&2; exit 1; }
[[ -f $gds ]] || { echo "no GDS $gds" >&2; exit 1; }
command -v klayout >/dev/null || { echo "klayout is not on PATH" >&2; exit 1; }

# KLayout reads a relative report path from the input's folder
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/klayout.log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each of the three edits must have taken: the deck is not run otherwise
for pattern in "has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "the strict deck lacks: $pattern (the kit's deck has changed)" >&2
        exit 1
    fi
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" \
    > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log" >&2; exit 1; }
[[ -s $out/antenna.lyrdb ]] || { echo "klayout wrote no report" >&2; exit 1; }
