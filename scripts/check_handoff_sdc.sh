#!/bin/bash
# =============================================================================
# check_handoff_sdc.sh
# Plain hand-off SDCs against the sign-off SDCs
# =============================================================================
#
# Usage: scripts/check_handoff_sdc.sh PLAIN_DIR [WORK_DIR]
# For every level, mode and corner, times the final netlist and parasitics
# once with the mode SDC and once with PLAIN_DIR/<level>/<level>_<mode>_<corner>.sdc,
# each in a fresh session, and compares the slacks of every port.
# HANDOFF_CASES (for example "vcvt_tile:func:FF") narrows the cases.

set -u
cd "$(dirname "$0")/.."
. scripts/handoff_inputs.sh

plain=${1:?usage: scripts/check_handoff_sdc.sh PLAIN_DIR [WORK_DIR]}
work=${2:-build/hsdc}/check
cases=${HANDOFF_CASES:-$(for level in vcvt_tile vcvt; do for mode in func shift; do
  for corner in SS TT FF; do echo "$level:$mode:$corner"; done; done; done)}
mkdir -p "$work"
rm -f "$work"/*.tsv

session() {
  local name=$1 mode=$2 role=$3 sdc=$4
  if ! env CHECK_ROLE="$role" CHECK_MODE="$mode" CHECK_SDC="$sdc" CHECK_OUT="$work/$name.$role.tsv" \
       openroad -no_init -threads 1 -exit scripts/check_handoff_sdc.tcl > "$work/$name.$role.log" 2>&1 \
     || [ ! -s "$work/$name.$role.tsv" ]; then
    echo "check_handoff_sdc: FAIL $name $role session, log $work/$name.$role.log"
    grep -E '^(Error|\[ERROR|check_handoff_sdc:)' "$work/$name.$role.log" | head -5
    rm -f "$work/$name.$role.tsv"
    return 1
  fi
}

pairs=()
for case in $cases; do
  IFS=: read -r level mode corner <<< "$case"
  name=${level}_${mode}_$(echo "$corner" | tr A-Z a-z)
  level_inputs "$level" "$mode" "$corner" || exit 1
  run_limited session "$name" "$mode" signoff "$HANDOFF_CONSTRAINTS/${level}_$mode.sdc"
  run_limited session "$name" "$mode" plain "$plain/$level/$name.sdc"
  pairs+=("$name" "$work/$name.signoff.tsv" "$work/$name.plain.tsv" "$plain/$level/$name.sdc")
done
wait_all

status=0
python3 scripts/check_handoff_sdc.py "$work/table.txt" "${pairs[@]}" || status=1
if [ "$failures" -ne 0 ]; then
  echo "check_handoff_sdc: $failures sessions failed"
  status=1
fi
[ "$status" -eq 0 ] && echo "check_handoff_sdc: PASS" || echo "check_handoff_sdc: FAIL"
exit "$status"
