#!/bin/sh
# =============================================================================
# flat_timing.sh
# Flat timing of top and tiles, one corner
# =============================================================================
#
# Usage: scripts/flat_timing.sh SS|TT|FF [SDC]
# Inputs by environment: FLAT_TOP_NETLIST, FLAT_TOP_SPEF (or FLAT_NO_TOP_SPEF=1),
# FLAT_TILE_NETLIST, FLAT_TILE_SPEF, FLAT_SKEW_LIMIT, FLAT_THREADS,
# FLAT_SHIFT_ENABLE (scan_en for a *_shift SDC), and
# FLAT_ENDPOINTS with FLAT_ENDPOINT_SLACK for the top's ECO stage.

set -e
cd "$(dirname "$0")/.."

FLAT_CORNER=${1:?usage: scripts/flat_timing.sh SS|TT|FF [SDC]}
FLAT_SDC=${2:-${FLAT_SDC:-constraints/vcvt_func.sdc}}
FLAT_SRAM_LIBERTY=${FLAT_SRAM_LIBERTY:-build/sram/fakeregfile_128x64.lib}
export FLAT_CORNER FLAT_SDC FLAT_SRAM_LIBERTY

# SRAM view without internal power, as sign-off reads it
if [ ! -f "$FLAT_SRAM_LIBERTY" ]; then
  mkdir -p "$(dirname "$FLAT_SRAM_LIBERTY")"
  tclsh scripts/sram_liberty.tcl "$FLAT_SRAM_LIBERTY"
fi

mode=$(basename "$FLAT_SDC" .sdc)
corner=$(echo "$FLAT_CORNER" | tr A-Z a-z)
FLAT_REPORT_DIR=${FLAT_REPORT_DIR:-build/flat/${mode}_$corner}
export FLAT_REPORT_DIR
mkdir -p "$FLAT_REPORT_DIR"

# Liberty warnings of the kit are dropped from the screen, not from the log
status=0
sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$FLAT_REPORT_DIR/flat_timing.log" 2>&1 || status=$?
grep -E '^(flat_timing|[a-z_]+_ps|unannotated_drivers|unclocked_pins|unconstrained_endpoints|Error)' "$FLAT_REPORT_DIR/flat_timing.log" || true
[ "$status" -eq 0 ] || echo "flat_timing: exit $status, log $FLAT_REPORT_DIR/flat_timing.log"
exit "$status"
