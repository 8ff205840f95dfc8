#!/bin/sh
# =============================================================================
# run_tile_bench.sh
# Builds and runs the lane tile testbench
# =============================================================================
#
# Usage: tb/unit/run_tile_bench.sh [SLOTS] [SEED] [PASSES]

set -e
cd "$(dirname "$0")/../.."

slots=${1:-4}
seed=${2:-1}
passes=${3:-6}
build=build/tile/bench_s${slots}
threads=${THREADS:-4}

mkdir -p "$build"
python3 tb/unit/gen_tile_vectors.py --slots "$slots" --seed "$seed" --passes "$passes" \
  --output "$build/vectors.txt"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -GSLOTS="$slots" --top-module vcvt_tile_tb -Mdir "$build/obj" \
  rtl/vcvt_pkg.sv tb/unit/ICGx1_ASAP7_75t_L.sv rtl/vcvt_clock_gate.sv \
  rtl/vcvt_tile_lfsr.sv rtl/vcvt_tile_classify.sv rtl/vcvt_tile_count.sv \
  rtl/vcvt_tile_normalize.sv rtl/vcvt_tile_exponent.sv rtl/vcvt_tile_align.sv \
  rtl/vcvt_tile_round.sv rtl/vcvt_tile_assemble.sv rtl/vcvt_tile.sv \
  tb/unit/vcvt_tile_tb.sv > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/Vvcvt_tile_tb" +vectors="$build/vectors.txt" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
