#!/bin/bash
# =============================================================================
# run.sh
# Flat timing script rejects bad inputs
# =============================================================================
#
# Usage: tests/flat/run.sh
# Takes the same FLAT_* inputs as scripts/flat_timing.sh, by default the
# final views under build/. Each case must fail for its own reason only.

set -u
cd "$(dirname "$0")/../.."

export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/vcvt/final.v}
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-build/vcvt_tile/final.v}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:-build/vcvt_tile/final.spef}
if [ -z "${FLAT_NO_TOP_SPEF:-}" ]; then
  export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/vcvt/final.spef}
fi
work=build/flat/test
mkdir -p $work
source tests/assert.sh

run_at() {
  local corner=$1 sdc=$2 name=$3
  shift 3
  env "$@" FLAT_REPORT_DIR=$work/$name scripts/flat_timing.sh $corner $sdc > $work/$name.out 2>&1
  echo $? > $work/$name.status
}

run() {
  run_at SS constraints/vcvt_func.sdc "$@"
}

# -----------------------------------------------------------------------------
# Top SPEF left out without asking
# -----------------------------------------------------------------------------
echo "case no_top_spef"
run no_top_spef FLAT_TOP_SPEF= FLAT_NO_TOP_SPEF=
check exited $work/no_top_spef.status
check has $work/no_top_spef.out "FLAT_TOP_SPEF is not set"

# -----------------------------------------------------------------------------
# One tile copy without parasitics
# -----------------------------------------------------------------------------
# Copy 3 gets the tile's SPEF cut after its first net, which still parses.
# The skew limit is lifted so that only the annotation check can fail on it.
echo "case tile_spef_missing"
awk '/^\*D_NET/ { nets++ } nets <= 1 { print } /^\*END/ && nets == 1 { exit }' \
  "$FLAT_TILE_SPEF" > $work/one_net.spef
spefs=""
for copy in 0 1 2 3 4 5 6 7; do
  if [ $copy -eq 3 ]; then
    spefs="$spefs $work/one_net.spef"
  else
    spefs="$spefs $FLAT_TILE_SPEF"
  fi
done
run tile_spef_missing FLAT_TILE_SPEF="$spefs" FLAT_SKEW_LIMIT=100000
check exited $work/tile_spef_missing.status
check lacks $work/tile_spef_missing.out "Error"
check has $work/tile_spef_missing.out "FAIL g_tile[3].u_tile has"
for copy in 0 1 2 4 5 6 7; do
  check lacks $work/tile_spef_missing.out "FAIL g_tile[$copy].u_tile has"
done
check lacks $work/tile_spef_missing.out "arrivals spread"

# -----------------------------------------------------------------------------
# Skew limit below the measured spread
# -----------------------------------------------------------------------------
echo "case skew_limit"
run skew_limit FLAT_SKEW_LIMIT=1
check exited $work/skew_limit.status
check has $work/skew_limit.out "FAIL clock clk arrivals spread"
check lacks $work/skew_limit.out "drivers without parasitics"

# -----------------------------------------------------------------------------
# Corner without a kit view
# -----------------------------------------------------------------------------
echo "case bad_corner"
run_at XX constraints/vcvt_func.sdc bad_corner
check exited $work/bad_corner.status
check has $work/bad_corner.out "FLAT_CORNER must be SS, TT or FF"

# -----------------------------------------------------------------------------
# Shift enable that the SDC never holds
# -----------------------------------------------------------------------------
echo "case shift_enable_free"
run_at SS constraints/vcvt_shift.sdc shift_enable_free FLAT_SHIFT_ENABLE=rst_n
check exited $work/shift_enable_free.status
check has $work/shift_enable_free.out "sets no case analysis on port rst_n"

# -----------------------------------------------------------------------------
# Shift with the clock gates held
# -----------------------------------------------------------------------------
# The SE pins of the gates are held at 1 again, so OpenSTA passes no rising
# edge and the gated registers are unclocked and their inputs unconstrained.
echo "case gates_held"
run_at SS tests/cases/flat_gates_held_shift.sdc gates_held
check exited $work/gates_held.status
check has $work/gates_held.out "flat_timing: shift_case: scan_en at 1 held on"
check has $work/gates_held.out "register or SRAM clock pins see no rising clock edge"
check has $work/gates_held.out "unconstrained endpoints, first"
check lacks $work/gates_held.out "drivers without parasitics"
check lacks $work/gates_held.out "FAIL setup slack"

# -----------------------------------------------------------------------------
# Hold judged at TT
# -----------------------------------------------------------------------------
echo "case tt_hold"
run_at TT tests/cases/flat_hold_margin_func.sdc tt_hold
check exited $work/tt_hold.status
check has $work/tt_hold.out "FAIL hold slack"
check has $work/tt_hold.out "ps at TT"
check lacks $work/tt_hold.out "unconstrained endpoints, first"
check lacks $work/tt_hold.out "FAIL setup slack"

echo "tests/flat: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "tests/flat: FAIL"
  exit 1
fi
echo "tests/flat: PASS"
