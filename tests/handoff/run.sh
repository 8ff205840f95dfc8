#!/bin/bash
# =============================================================================
# run.sh
# Hand-off SDC check rejects bad plain SDCs
# =============================================================================
#
# Usage: tests/handoff/run.sh [WORK_DIR]
# Generates the tile's plain SDCs for func and shift mode at FF, checks them
# as made, then checks one copy for each edit in tests/cases/handoff, each of
# which must fail for its own reason. Takes the same HANDOFF_* inputs as the
# scripts.

set -u
cd "$(dirname "$0")/../.."
work=${1:-build/hsdc/test}
rm -rf "$work"
mkdir -p "$work"
source tests/assert.sh

# One plain directory a case, holding one file of the tile in mode
run() {
  local name=$1
  HANDOFF_CASES=vcvt_tile:$mode:FF \
    bash scripts/check_handoff_sdc.sh "$work/$name" "$work/$name" > "$work/$name.out" 2>&1
  echo $? > "$work/$name.status"
}

# generated NAME: the tile's plain SDC of mode at FF, checked as made
generated() {
  local name=$1
  plain_file=vcvt_tile/vcvt_tile_${mode}_ff.sdc
  level_file="$work/$name/$plain_file"
  mkdir -p "$work/$name/vcvt_tile"
  (
    . scripts/handoff_inputs.sh
    level_inputs vcvt_tile "$mode" FF
    env HANDOFF_SDC="$HANDOFF_CONSTRAINTS/vcvt_tile_$mode.sdc" HANDOFF_LATENCY_OUT="$level_file" \
      openroad -no_init -threads 1 -exit scripts/handoff_sdc.tcl > "$work/$name.generate.log" 2>&1
  )
  check test -s "$level_file"
  run "$name"
  check succeeded "$work/$name.status"
  check has "$work/$name.out" "check_handoff_sdc: PASS"
}

# -----------------------------------------------------------------------------
# Generated file
# -----------------------------------------------------------------------------
echo "case generated"
mode=func
generated good

# -----------------------------------------------------------------------------
# Edited copies
# -----------------------------------------------------------------------------
edit() {
  local name=$1
  mkdir -p "$work/$name/vcvt_tile"
  if [ -f "tests/cases/handoff/$name.awk" ]; then
    awk -f "tests/cases/handoff/$name.awk" "$level_file" > "$work/$name/$plain_file"
  else
    sed -f "tests/cases/handoff/$name.sed" "$level_file" > "$work/$name/$plain_file"
  fi
  if cmp -s "$level_file" "$work/$name/$plain_file"; then
    echo "  FAILED: $name changed nothing"
    failed=$((failed + 1))
  fi
}

echo "case budget_moved"
edit budget_moved
run budget_moved
check exited "$work/budget_moved.status"
check has "$work/budget_moved.out" "input setup setup clk clk differs by -2.00 ps"

echo "case unknown_port"
edit unknown_port
run unknown_port
check exited "$work/unknown_port.status"
check has "$work/unknown_port.out" "warnings or errors while reading a plain SDC"
check has "$work/unknown_port.out" "in_parity"

echo "case helper_sourced"
edit helper_sourced
run helper_sourced
check exited "$work/helper_sourced.status"
check has "$work/helper_sourced.out" "not an SDC command: source /opt/signoff/sdc.tcl"

echo "case hold_dropped"
edit hold_dropped
run hold_dropped
check exited "$work/hold_dropped.status"
check has "$work/hold_dropped.out" "freeze input hold"

# -----------------------------------------------------------------------------
# Shift mode
# -----------------------------------------------------------------------------
echo "case generated shift"
mode=shift
generated good_shift
check has "$level_file" "set_case_analysis 1 [get_pins {"
check has "$level_file" "{scan enable is held in shift, gate SE pins free only to pass the clock}"
if grep -qF "set_case_analysis 1 [get_ports {scan_en}]" "$level_file"; then
  echo "  FAILED: scan_en case left on the port"
  failed=$((failed + 1))
fi

echo "case case_on_port"
edit case_on_port
run case_on_port
check exited "$work/case_on_port.status"
check has "$work/case_on_port.out" "only under sign-off:"

echo "case gate_path_kept"
edit gate_path_kept
run gate_path_kept
check exited "$work/gate_path_kept.status"
check has "$work/gate_path_kept.out" "only under the plain SDC: scan_en input"

echo "case missing_file"
mkdir -p "$work/missing_file"
run missing_file
check exited "$work/missing_file.status"
check has "$work/missing_file.out" "check_handoff_sdc: FAIL"

echo "handoff tests: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "handoff tests: FAIL"
  exit 1
fi
echo "handoff tests: PASS"
