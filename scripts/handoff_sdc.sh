#!/bin/bash
# =============================================================================
# handoff_sdc.sh
# Plain hand-off SDCs for both levels, modes and corners
# =============================================================================
#
# Usage: scripts/handoff_sdc.sh OUT_DIR [WORK_DIR]
# Writes OUT_DIR/<level>/<level>_<mode>_<corner>.sdc. WORK_DIR (build/hsdc)
# keeps the logs, the budget lists for the datasheet and each file in the
# style not chosen. HANDOFF_STYLE picks the style: latency (the default)
# writes each budget from the ideal edge at the clock port, reference keeps
# the helper's reference pin by name. Both give the sign-off slacks within
# 0.001 ps on runs T7 and P12. HANDOFF_THREADS bounds the sessions.

set -u
cd "$(dirname "$0")/.."
. scripts/handoff_inputs.sh

out=${1:?usage: scripts/handoff_sdc.sh OUT_DIR [WORK_DIR]}
work=${2:-build/hsdc}/generate
style=${HANDOFF_STYLE:-latency}
case $style in
  reference) other=latency ;;
  latency) other=reference ;;
  *) echo "HANDOFF_STYLE must be reference or latency, not $style" >&2; exit 1 ;;
esac
mkdir -p "$out/vcvt_tile" "$out/vcvt" "$work"

generate() {
  local level=$1 mode=$2 corner=$3
  local name=${level}_${mode}_$(echo "$corner" | tr A-Z a-z)
  level_inputs "$level" "$mode" "$corner" || return 1
  local chosen=HANDOFF_$(echo "$style" | tr a-z A-Z)_OUT
  local kept=HANDOFF_$(echo "$other" | tr a-z A-Z)_OUT
  if env HANDOFF_SDC="$HANDOFF_CONSTRAINTS/${level}_$mode.sdc" \
       "$chosen=$out/$level/$name.sdc" "$kept=$work/$name.$other.sdc" \
       HANDOFF_BUDGETS="$work/$name.budgets.tsv" \
       openroad -no_init -threads 1 -exit scripts/handoff_sdc.tcl > "$work/$name.log" 2>&1 \
     && grep -q "^handoff_sdc: wrote $out/$level/$name.sdc" "$work/$name.log"; then
    grep '^handoff_sdc: .* reference ' "$work/$name.log" || true
  else
    echo "handoff_sdc: FAIL $name, log $work/$name.log"
    grep -E '^(Error|\[ERROR)' "$work/$name.log" | head -5
    return 1
  fi
}

for level in vcvt_tile vcvt; do
  for mode in func shift; do
    for corner in SS TT FF; do
      run_limited generate $level $mode $corner
    done
  done
done
wait_all

if [ "$failures" -ne 0 ]; then
  echo "handoff_sdc: $failures of 12 files failed"
  exit 1
fi
echo "handoff_sdc: 12 files in $out ($style style)"
