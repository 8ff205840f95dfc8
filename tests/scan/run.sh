#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh    Scan shift simulation of the tile and top netlists
# -----------------------------------------------------------------------------
# Usage: tests/scan/run.sh [tile|top|all]
# SCAN_STAGE picks the database of both levels (final, place or any stage
# after stitching). SCAN_BREAK="CHAIN POSITION" disconnects one flip-flop of
# that chain, and the run must fail. It breaks a top chain when only the top
# runs, else a tile chain.

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
levels=${1:-all}
stage=${SCAN_STAGE:-place}
build=${SCAN_BUILD:-build/scan-sim}
tile_build=${TILE_BUILD_DIR:-build/vcvt_tile}
top_build=${TOP_BUILD_DIR:-build/vcvt}
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-4}
seed=${SCAN_SEED:-1}
mkdir -p "$build"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case $levels in
  tile | top | all) ;;
  *) fail "no level $levels" ;;
esac

# Netlist of a level's database, optionally with one chain broken
write_netlist() {
  local level=$1 database=$2 chains=$3
  [ -f "$database" ] || fail "$database does not exist"
  [ -f "$chains" ] || fail "$chains does not exist"
  ODB=$database CHAINS=$chains NETLIST=$build/$level.v SCAN_BREAK=${4:-} \
    openroad -no_init -exit tests/scan/write_netlist.tcl > "$build/$level.netlist.log" 2>&1 \
    || { tail -20 "$build/$level.netlist.log"; fail "no netlist for $level"; }
  grep '^write_netlist:' "$build/$level.netlist.log" | sed "s/^write_netlist:/$level:/" || true
}

# Flip-flops of a netlist
flop_count() {
  grep -cE '^\s*SDFH' "$1" || true
}

# Chain lengths from the stitch report: "chain N CLOCK LENGTH" for own chains,
# "chain N block INSTANCE PIN" for chains through a tile
own_lengths() {
  awk '/^chain [0-9]+ / && $3 != "block" { print $2, $4 }' "$1"
}

simulate() {
  local name=$1 chains=$2 resets=$3 wrapper=$4
  shift 4
  python3 tests/scan/liberty_models.py "$build/$name.cells.v" "$@" -- \
    "$kit_lib"/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_211120.lib.gz \
    "$kit_lib"/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_TT_nldm_220122.lib.gz \
    "$kit_lib"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib \
    || fail "no cell models for $name"
  # Zero-delay two-state simulation from a random start. C++ optimization is
  # off, because building the top's 290,000 cells takes longer than running.
  verilator --binary --timing -j "$threads" -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -GCHAINS="$chains" -GRESETS="$resets" -Mdir "$build/$name.obj" \
    "$build/$name.cells.v" "$@" "$wrapper" tests/scan/scan_shift_tb.sv \
    > "$build/$name.verilator.log" 2>&1 \
    || { grep -m20 '%Error' "$build/$name.verilator.log"; fail "Verilator could not build $name"; }
  "$build/$name.obj/Vscan_shift_tb" +lengths="$build/$name.lengths" +seed="$seed" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/$name.run.log" 2>&1 || true
  grep -E '^(chain|reset|SCAN)' "$build/$name.run.log" | grep -vE ', 0 wrong$' || true
  grep -q '^SCAN PASS' "$build/$name.run.log" || fail "$name"
}

# -----------------------------------------------------------------------------
# Lane tile
# -----------------------------------------------------------------------------
tile_chains=$tile_build/scan_chains.rpt
if [ "$levels" = tile ] || [ "$levels" = all ]; then
  write_netlist tile "$tile_build/$stage.odb" "$tile_chains" "${SCAN_BREAK:-}"
  own_lengths "$tile_chains" > "$build/tile.lengths"
  total=$(awk '{ sum += $2 } END { print sum + 0 }' "$build/tile.lengths")
  flops=$(flop_count "$build/tile.v")
  [ "$total" -eq "$flops" ] || fail "tile chains hold $total flip-flops, the netlist $flops"
  echo "tile: $(wc -l < "$build/tile.lengths") chains, $flops flip-flops"
  simulate tile 4 1 tests/scan/tile_shift_dut.sv "$build/tile.v"
fi

# -----------------------------------------------------------------------------
# Top with tile netlists
# -----------------------------------------------------------------------------
if [ "$levels" = top ] || [ "$levels" = all ]; then
  top_chains=$top_build/scan_chains.rpt
  top_break=
  if [ "$levels" = top ]; then
    write_netlist tile "$tile_build/$stage.odb" "$tile_chains"
    top_break=${SCAN_BREAK:-}
  fi
  write_netlist top "$top_build/$stage.odb" "$top_chains" "$top_break"
  own_lengths "$tile_chains" > "$build/tile.lengths"
  {
    own_lengths "$top_chains"
    awk 'NR == FNR { length_of[$1] = $2; next }
         /^chain [0-9]+ block / { print $2, length_of[$5] }' "$build/tile.lengths" "$top_chains"
  } | sort -n > "$build/top.lengths"
  blocks=$(grep -cE '^\s*vcvt_tile ' "$build/top.v" || true)
  total=$(awk '{ sum += $2 } END { print sum + 0 }' "$build/top.lengths")
  flops=$(( $(flop_count "$build/top.v") + blocks * $(flop_count "$build/tile.v") ))
  [ "$total" -eq "$flops" ] || fail "top chains hold $total flip-flops, the netlists $flops"
  echo "top: $(wc -l < "$build/top.lengths") chains, $flops flip-flops in the top and $blocks tiles"
  simulate top 39 2 tests/scan/top_shift_dut.sv "$build/top.v" "$build/tile.v" rtl/macro/fakeregfile_128x64.sv
fi
