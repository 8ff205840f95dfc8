#!/bin/bash
# =============================================================================
# hier_flat.sh
# Top slack through the tile views against flat
# =============================================================================
#
# Usage: scripts/hier_flat.sh BUILD_DIR OUT_DIR [CORNER:CHECK ...]
# BUILD_DIR holds vcvt/ and vcvt_tile/ with their final views, kit/ and
# sram/. The checks default to SS:setup FF:hold TT:hold in func mode.
# THREADS is the thread count of each session, HIER_FLAT_JOBS the number
# of checks run at once, and each check runs three sessions in turn.

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/hier_flat.sh BUILD_DIR OUT_DIR [CORNER:CHECK ...]"
build=$(cd "${1:?$usage}" && pwd)
mkdir -p "${2:?$usage}"
out=$(cd "$2" && pwd)
shift 2
checks=("$@")
[ ${#checks[@]} -gt 0 ] || checks=(SS:setup FF:hold TT:hold)
cd "$repo"

export THREADS=${THREADS:-2}
jobs=${HIER_FLAT_JOBS:-2}
limit=${HIER_FLAT_LIMIT:-50}
tolerance=${HIER_FLAT_TOLERANCE:-2}
export HIER_FLAT_LIMIT=$limit HIER_FLAT_TOLERANCE=$tolerance
export KIT_LIB_DIR=${KIT_LIB_DIR:-$build/kit}
export TILE_BUILD_DIR=$build/vcvt_tile

fail() {
  echo "hier_flat: FAIL $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
top=$build/vcvt
tile=$build/vcvt_tile
for file in $top/final.odb $top/final.spef $top/final.v $tile/final.v $tile/final.spef; do
  [ -s "$file" ] || fail "$file does not exist"
done
for entry in "${checks[@]}"; do
  corner=${entry%%:*}
  check=${entry#*:}
  case "$corner:$check" in
    SS:setup|SS:hold|TT:setup|TT:hold|FF:setup|FF:hold) ;;
    *) fail "unknown check '$entry', expected CORNER:CHECK with SS, TT or FF and setup or hold" ;;
  esac
  view=$tile/vcvt_tile_func_$(echo "$corner" | tr A-Z a-z).lib
  [ -s "$view" ] || fail "$view does not exist"
done

# The flat session reads the SRAM view without internal power, as sign-off does
sram=$build/sram/fakeregfile_128x64.lib
if [ ! -s "$sram" ]; then
  sram=$out/sram/fakeregfile_128x64.lib
  mkdir -p "$out/sram"
  tclsh scripts/sram_liberty.tcl "$sram" > /dev/null || fail "the SRAM view could not be written"
fi

# -----------------------------------------------------------------------------
# One check: views, flat, views again
# -----------------------------------------------------------------------------
run_check() {
  local corner=$1 check=$2
  local work=$out/${corner}_$check
  rm -rf "$work"
  mkdir -p "$work"
  local session=(HIER_FLAT_CHECK=$check HIER_FLAT_DIR=$work)
  local hier=("${session[@]}" HIER_FLAT_SIDE=hier TABLE_ODB=$top/final.odb TABLE_SPEF=$top/final.spef
              TABLE_CORNER=$corner FLOW_SDC=constraints/vcvt_func.sdc)
  local flat=("${session[@]}" HIER_FLAT_SIDE=flat FLAT_CORNER=$corner FLAT_SDC=constraints/vcvt_func.sdc
              FLAT_TOP_NETLIST=$top/final.v FLAT_TOP_SPEF=$top/final.spef FLAT_TILE_NETLIST=$tile/final.v
              FLAT_TILE_SPEF=$tile/final.spef FLAT_SRAM_LIBERTY=$sram FLAT_THREADS=$THREADS)

  env "${hier[@]}" HIER_FLAT_PASS=scan openroad -no_init -exit scripts/hier_flat.tcl > "$work/hier_scan.log" 2>&1 \
    && grep -q '^hier_flat: hier scan done' "$work/hier_scan.log" \
    && env "${flat[@]}" sta -no_init -no_splash -exit scripts/hier_flat.tcl > "$work/flat.log" 2>&1 \
    && grep -q '^hier_flat: flat done' "$work/flat.log" \
    && env "${hier[@]}" HIER_FLAT_PASS=final openroad -no_init -exit scripts/hier_flat.tcl > "$work/hier_final.log" 2>&1 \
    && grep -q '^hier_flat: hier final done' "$work/hier_final.log" \
    && [ -s "$work/table.tsv" ] && [ -s "$work/summary.tsv" ]
}

started=$(date +%s)
status=0
running=0
for entry in "${checks[@]}"; do
  run_check "${entry%%:*}" "${entry#*:}" &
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

for entry in "${checks[@]}"; do
  work=$out/${entry%%:*}_${entry#*:}
  for log in "$work"/hier_scan.log "$work"/flat.log "$work"/hier_final.log; do
    [ -f "$log" ] && grep -h '^hier_flat: \|^Error\|^\[ERROR' "$log" | sed "s|^|${entry}: |" || true
  done
done
[ $status -eq 0 ] || fail "a session stopped, logs in $out"

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
for entry in "${checks[@]}"; do
  corner=${entry%%:*}
  check=${entry#*:}
  cp "$out/${corner}_$check/table.tsv" "$out/${corner}_$check.tsv"
done

# Simple reStructuredText table from tab-separated lines, header first
rst_table() {
  awk -F'\t' '
    { rows[NR] = $0; for (i = 1; i <= NF; i++) if (length($i) > width[i]) width[i] = length($i); if (NF > columns) columns = NF }
    function rule(  i, line) { line = ""; for (i = 1; i <= columns; i++) line = line (i > 1 ? "  " : "") sprintf("%s", substr("========================================================================================================================", 1, width[i])); print "   " line }
    function row(text,  fields, i, line) { split(text, fields, "\t"); line = ""; for (i = 1; i <= columns; i++) line = line (i > 1 ? "  " : "") sprintf("%-" width[i] "s", fields[i]); sub(/ +$/, "", line); print "   " line }
    END { rule(); row(rows[1]); rule(); for (n = 2; n <= NR; n++) row(rows[n]); rule() }'
}

signed() {
  awk '{ if ($1 == "none") print "none"; else printf "%+.1f\n", $1 }' <<< "$1"
}

{
  echo "Every path through a tile pin whose slack is below $limit ps on either side was timed"
  echo "through the tile views and flat, in func mode, on $build."
  echo "The difference is the slack through the views minus the flat slack, and a row beyond"
  echo "$tolerance ps either way is counted. The sessions took $(( $(date +%s) - started )) s at $THREADS threads each."
  echo
  echo ".. table:: Slack through the tile views against flat"
  echo
  {
    printf 'Corner\tCheck\tRows\tHighest (ps)\tLowest (ps)\tBeyond %s ps\tUnpaired\n' "$tolerance"
    for entry in "${checks[@]}"; do
      IFS=$'\t' read -r corner check rows high low beyond unpaired _ < "$out/${entry%%:*}_${entry#*:}/summary.tsv"
      printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$corner" "$check" "$rows" "$(signed "$high")" "$(signed "$low")" "$beyond" "$unpaired"
    done
  } | rst_table
  echo
  echo "The three largest differences of each check are listed below."
  echo
  echo ".. table:: Largest differences"
  echo
  {
    printf 'Corner\tCheck\tFrom\tTo\tViews (ps)\tFlat (ps)\tDifference (ps)\n'
    for entry in "${checks[@]}"; do
      awk -F'\t' -v OFS='\t' 'NR >= 2 && NR <= 4 {
        d = ($7 == "none") ? "none" : sprintf("%+.1f", $7)
        print $1, $2, "``" $3 "``", "``" $4 "``", ($5 == "none" ? $5 : sprintf("%.1f", $5)), ($6 == "none" ? $6 : sprintf("%.1f", $6)), d
      }' "$out/${entry%%:*}_${entry#*:}/table.tsv"
    done
  } | rst_table
} > "$out/summary.rst"
cat "$out/summary.rst"

# With HIER_FLAT_STRICT=1 a row beyond the tolerance or timed on one side fails
if [ "${HIER_FLAT_STRICT:-0}" = 1 ]; then
  misses=0
  for entry in "${checks[@]}"; do
    IFS=$'\t' read -r _ _ _ _ _ beyond unpaired _ < "$out/${entry%%:*}_${entry#*:}/summary.tsv"
    misses=$((misses + beyond + unpaired))
  done
  [ $misses -eq 0 ] || fail "$misses rows differ by more than $tolerance ps or are timed on one side only"
fi
