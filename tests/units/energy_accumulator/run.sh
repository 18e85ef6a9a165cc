#!/bin/sh
# ============================================================================
# run.sh - lint and test energy_accumulator
# ============================================================================

exec "$(dirname "$0")/../run_datapath_unit.sh" energy_accumulator
