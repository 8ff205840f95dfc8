#!/bin/bash
# =============================================================================
# model_check.sh
# Timing model of a level against its own STA
# =============================================================================
#
# Usage: scripts/model_check.sh vcvt_tile|vcvt SS|TT|FF func|shift MODEL.lib
# The corner may be given in lower case.
# Optional environment: MODEL_CHECK_CLOCK_SLEW (ps at the clock ports),
# MODEL_CHECK_DIR, MODEL_CHECK_TILE_MODEL, MODEL_CHECK_NETLIST,
# MODEL_CHECK_SPEF, MODEL_CHECK_SRAM_LIBERTY, MODEL_CHECK_THREADS and the
# tolerances MODEL_CHECK_CHECK_TOL, _ARC_TOL, _TREE_TOL (ps),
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

# The tile is timed at the slew that the top's trunk gives its clock pins,
# the top at an ideal edge unless told otherwise.
if [ -z "${MODEL_CHECK_CLOCK_SLEW:-}" ]; then
  if [ "$level" = vcvt_tile ]; then
    case $corner in SS) MODEL_CHECK_CLOCK_SLEW=40 ;; TT) MODEL_CHECK_CLOCK_SLEW=36 ;; FF) MODEL_CHECK_CLOCK_SLEW=34 ;; esac
  else
    MODEL_CHECK_CLOCK_SLEW=0
  fi
fi

name=$(basename "$model" .lib)
dir=${MODEL_CHECK_DIR:-build/mcheck/${level}_${mode}_$(echo "$corner" | tr A-Z a-z)_$name}
mkdir -p "$dir"
rm -f "$dir"/reference.tsv "$dir"/model.tsv

export MODEL_CHECK_LEVEL=$level MODEL_CHECK_CORNER=$corner MODEL_CHECK_SDC=$sdc
export MODEL_CHECK_MODEL=$model MODEL_CHECK_CLOCK_SLEW
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}
threads=${MODEL_CHECK_THREADS:-3}
echo "model_check: $level $corner $mode, model $model, clock slew $MODEL_CHECK_CLOCK_SLEW ps, work in $dir"

# Reference and model sessions side by side
MODEL_CHECK_ROLE=reference MODEL_CHECK_OUTPUT=$dir/reference.tsv MODEL_CHECK_THREADS=$threads \
  sta -no_init -no_splash -exit scripts/model_check.tcl > "$dir/reference.log" 2>&1 &
reference=$!
MODEL_CHECK_ROLE=model MODEL_CHECK_OUTPUT=$dir/model.tsv MODEL_CHECK_THREADS=1 \
  sta -no_init -no_splash -exit scripts/model_check.tcl > "$dir/model.log" 2>&1 &
session=$!
reference_status=0
model_status=0
wait $reference || reference_status=$?
wait $session || model_status=$?

status=0
for side in reference model; do
  eval side_status=\$${side}_status
  grep -E '^(model_check|Error)' "$dir/$side.log" | sed "s/^/$side: /"
  if [ "$side_status" -ne 0 ] || [ ! -s "$dir/$side.tsv" ]; then
    echo "model_check: FAIL $side session exit $side_status, log $dir/$side.log"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

tclsh scripts/model_compare.tcl "$dir/reference.tsv" "$dir/model.tsv" "$dir/differences.tsv" \
  | tee "$dir/compare.log"
exit "${PIPESTATUS[0]}"
