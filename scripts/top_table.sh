#!/bin/bash
# =============================================================================
# top_table.sh
# Hold, clock, power and ECO table of a top run
# =============================================================================
#
# Usage: scripts/top_table.sh RUN_DIR OUT_DIR [POWER_DIR]
# RUN_DIR is a top build folder. Its stages before repair, after global
# route and at the ECO input must exist; the final stage is read when it
# does. POWER_DIR is a folder written by scripts/power_ratio.sh.

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
run=${1:?usage: scripts/top_table.sh RUN_DIR OUT_DIR [POWER_DIR]}
out=${2:?usage: scripts/top_table.sh RUN_DIR OUT_DIR [POWER_DIR]}
power=${3:-}
jobs=${TABLE_JOBS:-4}
export THREADS=${THREADS:-1}
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}
export TILE_BUILD_DIR=${TILE_BUILD_DIR:-build/vcvt_tile}

fail() {
  echo "TABLE FAIL: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# Stage databases and parasitics
declare -A odb spef
odb[before_repair]=$run/cts_tree.odb
spef[before_repair]=$run/cts_tree.est_CORNER.spef
odb[global_route]=$run/global_route.odb
spef[global_route]=$run/global_route.est_CORNER.spef
odb[eco_input]=$run/route.odb
spef[eco_input]=$run/eco.before.spef
odb[final]=$run/final.odb
spef[final]=$run/final.spef
stages=(before_repair global_route eco_input)
if [ -s "$run/final.odb" ] && [ "$run/final.odb" -nt "$run/route.odb" ]; then
  stages+=(final)
fi

# One session per stage and corner
sessions=()
for stage in "${stages[@]}"; do
  for corner in FF TT SS; do
    file=${spef[$stage]/CORNER/$corner}
    # A wire estimate is the same at every corner, and the flow writes it
    # for the corners it loads.
    for other in FF SS; do
      [ -s "$file" ] || file=${spef[$stage]/CORNER/$other}
    done
    [ -s "${odb[$stage]}" ] || fail "${odb[$stage]} does not exist"
    [ -s "$file" ] || fail "$file does not exist"
    sessions+=("$stage $corner $file")
  done
done

run_session() {
  local stage=$1 corner=$2 file=$3
  TABLE_ODB=${odb[$stage]} TABLE_SPEF=$file TABLE_CORNER=$corner TABLE_OUT=$out/${stage}_$corner.tsv \
    openroad -no_init -exit scripts/top_table.tcl > "$out/${stage}_$corner.log" 2>&1
}

status=0
running=0
for session in "${sessions[@]}"; do
  run_session $session &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n || status=1
    running=$((running - 1))
  fi
done
while [ $running -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done
if [ $status -ne 0 ]; then
  grep -h -m3 -E '^(Error|\[ERROR)' "$out"/*.log || true
  fail "a timing session failed"
fi

# Cells by origin of the latest stage
latest=${stages[-1]}
ODB=${odb[$latest]} openroad -no_init -exit scripts/cell_breakdown.tcl > "$out/cells.log" 2>&1 \
  || fail "cell breakdown of ${odb[$latest]} failed"
grep -A100 '^origin' "$out/cells.log" > "$out/cells.txt" || fail "no cell breakdown in $out/cells.log"

python3 scripts/top_table.py --out "$out" --run "$run" --stages "${stages[@]}" ${power:+--power "$power"} \
  > "$out/top_table.rst" || fail "the table could not be written"
cat "$out/top_table.rst"
