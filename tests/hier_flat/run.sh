#!/bin/bash
# =============================================================================
# run.sh
# Hierarchical against flat table rejects bad inputs
# =============================================================================
#
# Usage: tests/hier_flat/run.sh [BUILD_DIR [WORK_DIR]]
# BUILD_DIR is a build folder with final views at both levels, by default
# build/. It is only read: each case gets a folder of links to it with one
# input replaced. Each case must fail for its own reason only.

set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
build=$(cd "${1:-build}" && pwd)
work=${2:-build/hier_flat_test}
mkdir -p "$work"
work=$(cd "$work" && pwd)
export THREADS=${THREADS:-2}
source tests/assert.sh

# A build folder of links, with the listed files left out for the case
linked_build() {
  local folder=$1
  shift
  rm -rf "$folder"
  mkdir -p "$folder"
  for part in vcvt vcvt_tile kit sram; do
    mkdir -p "$folder/$part"
    for file in "$build/$part"/*; do
      ln -s "$file" "$folder/$part/"
    done
  done
  for file in "$@"; do
    rm -f "$folder/$file"
  done
}

run() {
  local name=$1
  shift
  env "$@" scripts/hier_flat.sh "$work/$name/build" "$work/$name/out" SS:setup > "$work/$name.out" 2>&1
  echo $? > "$work/$name.status"
}

# -----------------------------------------------------------------------------
# Tile view missing
# -----------------------------------------------------------------------------
echo "case view_missing"
linked_build "$work/view_missing/build" vcvt_tile/vcvt_tile_func_ss.lib
run view_missing
check exited "$work/view_missing.status"
check has "$work/view_missing.out" "vcvt_tile_func_ss.lib does not exist"
check lacks "$work/view_missing.out" "hier session"

# -----------------------------------------------------------------------------
# Tile view without timing arcs
# -----------------------------------------------------------------------------
# The view still has every pin, so the top session opens and links, but no
# path crosses a tile pin.
echo "case view_without_arcs"
linked_build "$work/view_without_arcs/build" vcvt_tile/vcvt_tile_func_ss.lib
awk -f tests/cases/hier_flat/view_without_arcs.awk "$build/vcvt_tile/vcvt_tile_func_ss.lib" \
  > "$work/view_without_arcs/build/vcvt_tile/vcvt_tile_func_ss.lib"
run view_without_arcs
check exited "$work/view_without_arcs.status"
check has "$work/view_without_arcs.out" "FAIL no tile pin carries a timed path"
check lacks "$work/view_without_arcs.out" "flat session"
check lacks "$work/view_without_arcs.out" "Slack through the tile views"

# -----------------------------------------------------------------------------
# Top netlist without the tiles
# -----------------------------------------------------------------------------
# The top session reads the database and passes, and the flat session must
# stop at the link.
echo "case top_without_tiles"
linked_build "$work/top_without_tiles/build" vcvt/final.v
awk -f tests/cases/hier_flat/top_without_tiles.awk "$build/vcvt/final.v" \
  > "$work/top_without_tiles/build/vcvt/final.v"
run top_without_tiles
check exited "$work/top_without_tiles.status"
check has "$work/top_without_tiles.out" "hier scan done"
check has "$work/top_without_tiles.out" "FAIL the flat session did not open: link: no vcvt_tile instance"
check lacks "$work/top_without_tiles.out" "Slack through the tile views"

# -----------------------------------------------------------------------------
# Every difference held to zero
# -----------------------------------------------------------------------------
# A good build with the tolerance at 0 ps: the table is written, and the
# strict check must fail on its rows.
echo "case strict_zero"
linked_build "$work/strict_zero/build"
run strict_zero HIER_FLAT_STRICT=1 HIER_FLAT_TOLERANCE=0
check exited "$work/strict_zero.status"
check has "$work/strict_zero.out" "hier final done"
check has "$work/strict_zero.out" "Slack through the tile views"
check has "$work/strict_zero.out" "differ by more than 0 ps"
check lacks "$work/strict_zero.out" "session stopped"

echo "tests/hier_flat: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "tests/hier_flat: FAIL"
  exit 1
fi
echo "tests/hier_flat: PASS"
