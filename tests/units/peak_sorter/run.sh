#!/bin/sh
# ============================================================================
# run.sh - lint and test peak_sorter
# ============================================================================

set -e
"$(dirname "$0")/../run_datapath_unit.sh" peak_sorter
exec "$(dirname "$0")/../run_gate_checks.sh" peak_sorter
