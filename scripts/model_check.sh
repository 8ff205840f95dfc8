#!/bin/bash
# =============================================================================
# model_check.sh
# Timing model of a level against its own STA
# =============================================================================
#
# Usage: scripts/model_check.sh vcvt_tile|vcvt SS|TT|FF func|shift MODEL.lib
# The corner may be given in lower case.
# Optional environment: MODEL_CHECK_DIR, MODEL_CHECK_TILE_MODEL,
# MODEL_CHECK_NETLIST, MODEL_CHECK_SPEF, MODEL_CHECK_SRAM_LIBERTY,
# MODEL_CHECK_THREADS, the point lists MODEL_CHECK_CLOCK_SLEWS,
# _DATA_SLEWS (ps) and _LOADS (fF) in place of the view's own indices, and
# the tolerances MODEL_CHECK_CHECK_TOL, _ARC_TOL, _TREE_TOL, _SLEW_TOL (ps),
# _CAP_TOL (fF) and _CAP_PCT (%).

set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/model_check.sh vcvt_tile|vcvt SS|TT|FF func|shift MODEL.lib"
if [ $# -ne 4 ]; then
  echo "$usage" >&2
  exit 2
fi
level=$1
corner=$(echo "$2" | tr a-z A-Z)
mode=$3
model=$4

case $level in vcvt_tile|vcvt) ;; *) echo "$usage" >&2; exit 2 ;; esac
case $corner in SS|TT|FF) ;; *) echo "$usage" >&2; exit 2 ;; esac
sdc=constraints/${level}_$mode.sdc
for file in "$sdc" "$model"; do
  if [ ! -r "$file" ]; then
    echo "model_check: FAIL missing input $file"
    exit 1
  fi
done
for tool in sta tclsh; do
  if ! command -v $tool > /dev/null; then
    echo "model_check: FAIL $tool not found"
    exit 1
  fi
done

name=$(basename "$model" .lib)
dir=${MODEL_CHECK_DIR:-build/mcheck/${level}_${mode}_$(echo "$corner" | tr A-Z a-z)_$name}
mkdir -p "$dir"
rm -f "$dir"/reference*.tsv "$dir"/model.tsv "$dir"/reference*.log

export MODEL_CHECK_LEVEL=$level MODEL_CHECK_CORNER=$corner MODEL_CHECK_SDC=$sdc MODEL_CHECK_MODEL=$model
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}

# Session split
# The model session takes one thread. The reference's checks take one
# session and its load points the others, since each load point reads
# the SPEF again; one thread left over goes to the checks.
threads=${MODEL_CHECK_THREADS:-3}
if ! [ "$threads" -ge 1 ] 2> /dev/null; then
  echo "model_check: FAIL MODEL_CHECK_THREADS '$threads' is not a count"
  exit 1
fi
if [ "$threads" -le 2 ]; then
  load_parts=0
  grid_threads=1
else
  load_parts=$((threads - 2))
  [ $load_parts -gt 6 ] && load_parts=6
  grid_threads=$((threads - 1 - load_parts))
fi
echo "model_check: $level $corner $mode, model $model, $threads threads, work in $dir"
start=$(date +%s)

pids=()
sides=()
run_session() {
  local side=$1
  shift
  env "$@" MODEL_CHECK_OUTPUT=$dir/$side.tsv sta -no_init -no_splash -exit scripts/model_check.tcl \
    > "$dir/$side.log" 2>&1 &
  pids+=($!)
  sides+=($side)
}
run_session model MODEL_CHECK_ROLE=model MODEL_CHECK_TASK=all MODEL_CHECK_THREADS=1
if [ $load_parts -eq 0 ]; then
  run_session reference MODEL_CHECK_ROLE=reference MODEL_CHECK_TASK=all MODEL_CHECK_THREADS=1
else
  run_session reference_grid MODEL_CHECK_ROLE=reference MODEL_CHECK_TASK=grid MODEL_CHECK_THREADS=$grid_threads
  for part in $(seq 1 $load_parts); do
    run_session reference_loads_$part MODEL_CHECK_ROLE=reference MODEL_CHECK_TASK=loads \
      MODEL_CHECK_PART=$part/$load_parts MODEL_CHECK_THREADS=1
  done
fi

status=0
for index in "${!pids[@]}"; do
  side=${sides[$index]}
  side_status=0
  wait ${pids[$index]} || side_status=$?
  grep -E '^(model_check|Error)' "$dir/$side.log" | sed "s/^/$side: /"
  if [ "$side_status" -ne 0 ] || [ ! -s "$dir/$side.tsv" ]; then
    echo "model_check: FAIL $side session exit $side_status, log $dir/$side.log"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
if [ $load_parts -gt 0 ]; then
  cat "$dir"/reference_grid.tsv "$dir"/reference_loads_*.tsv > "$dir/reference.tsv"
  rm -f "$dir"/reference_grid.tsv "$dir"/reference_loads_*.tsv
fi

tclsh scripts/model_compare.tcl "$dir/reference.tsv" "$dir/model.tsv" "$dir/differences.tsv" \
  "$dir/points.tsv" | tee "$dir/compare.log"
status=${PIPESTATUS[0]}
echo "model_check: wall time $(( $(date +%s) - start )) s on $threads threads"
exit $status
