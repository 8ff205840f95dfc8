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
failed=0

check() {
  if "$@"; then
    echo "  ok: $*"
  else
    echo "  FAILED: $*"
    failed=1
  fi
}

has() { grep -qF -- "$2" "$1"; }
lacks() { ! grep -qF -- "$2" "$1"; }
exited() { [ "$(cat "$1")" -ne 0 ]; }

run() {
  local name=$1
  shift
  env "$@" FLAT_REPORT_DIR=$work/$name scripts/flat_timing.sh SS > $work/$name.out 2>&1
  echo $? > $work/$name.status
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

if [ $failed -ne 0 ]; then
  echo "tests/flat: FAIL"
  exit 1
fi
echo "tests/flat: PASS"
