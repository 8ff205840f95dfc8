#!/bin/bash
# =============================================================================
# run.sh
# Model check rejects bad timing models
# =============================================================================
#
# Usage: tests/model/run.sh
# Reads the tile's final database and FF view under build/. Each case must
# fail for its own reason only.

set -u
cd "$(dirname "$0")/../.."

model=${MODEL_TEST_VIEW:-build/vcvt_tile/vcvt_tile_ff.lib}
work=build/mcheck/test
mkdir -p $work
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}
source tests/assert.sh

# Failing rows of a differences file, as kind:port:edge
beyond() { awk -F'\t' '$8 ~ /^FAIL/ { print $1 ":" $2 ":" $3 }' "$1" | sort | tr '\n' ' '; }
beyond_is() { [ "$(beyond "$1")" = "$2" ]; }

# The difference of one row, model minus reference, within 0.01 ps
moved_by() {
  awk -F'\t' -v kind=$2 -v name="$3" -v edge=$4 -v change=$5 '
    $1 == kind && $2 == name && $3 == edge { found = 1; ok = ($6 - change < 0.01 && change - $6 < 0.01) }
    END { exit !(found && ok) }' "$1"
}

# One model session under the tile's functional constraints
measure() {
  env MODEL_CHECK_ROLE=model MODEL_CHECK_LEVEL=vcvt_tile MODEL_CHECK_CORNER=FF \
    MODEL_CHECK_SDC=${2:-constraints/vcvt_tile_func.sdc} MODEL_CHECK_MODEL=$1 \
    MODEL_CHECK_CLOCK_SLEW=34 MODEL_CHECK_OUTPUT=$3 MODEL_CHECK_THREADS=1 \
    sta -no_init -no_splash -exit scripts/model_check.tcl
}

# -----------------------------------------------------------------------------
# Release 1.1 tile view at FF
# -----------------------------------------------------------------------------
# Its input pins carry the constraints' 10 fF input load and its hold checks
# are kinder than the tile's own timing.
echo "case release_view"
MODEL_CHECK_DIR=$work/release_view scripts/model_check.sh vcvt_tile FF func $model \
  > $work/release_view.out 2>&1
echo $? > $work/release_view.status
check exited $work/release_view.status
check has $work/release_view.out "FAIL input pin capacitance"
check has $work/release_view.out "FAIL input hold slack"
check lacks $work/release_view.out "session exit"

# -----------------------------------------------------------------------------
# One arc moved by a few ps
# -----------------------------------------------------------------------------
# The changed copy is compared against the view it was made from, so every
# other figure matches exactly and only the moved arc may fail.
echo "case same_view"
measure $model "" $work/original.tsv > $work/original.log 2>&1
echo $? > $work/original.status
check succeeded $work/original.status
tclsh scripts/model_compare.tcl $work/original.tsv $work/original.tsv $work/same.tsv > $work/same.out 2>&1
echo $? > $work/same.status
check succeeded $work/same.status
check has $work/same.out "model_check: PASS"

echo "case hold_arc"
tclsh tests/model/change_arc.tcl $model $work/hold_arc.lib tests/cases/model/hold_arc.txt
measure $work/hold_arc.lib "" $work/hold_arc.tsv > $work/hold_arc.log 2>&1
tclsh scripts/model_compare.tcl $work/original.tsv $work/hold_arc.tsv $work/hold_arc_differences.tsv \
  > $work/hold_arc.out 2>&1
echo $? > $work/hold_arc.status
check exited $work/hold_arc.status
check has $work/hold_arc.out "FAIL input hold slack: 1 of"
check beyond_is $work/hold_arc_differences.tsv "hold:in_src_fmt[1]:rise "
check moved_by $work/hold_arc_differences.tsv hold "in_src_fmt[1]" rise -5.0

echo "case output_arc"
tclsh tests/model/change_arc.tcl $model $work/output_arc.lib tests/cases/model/output_arc.txt
measure $work/output_arc.lib "" $work/output_arc.tsv > $work/output_arc.log 2>&1
tclsh scripts/model_compare.tcl $work/original.tsv $work/output_arc.tsv $work/output_arc_differences.tsv \
  > $work/output_arc.out 2>&1
echo $? > $work/output_arc.status
check exited $work/output_arc.status
check beyond_is $work/output_arc_differences.tsv \
  "out_hold:out_data[7]:fall out_max:out_data[7]:fall out_min:out_data[7]:fall out_setup:out_data[7]:fall "

# -----------------------------------------------------------------------------
# A view that passes, and the same view with one arc moved
# -----------------------------------------------------------------------------
# Against the tile's own timing, as in make signoff. Only the moved arc may
# fail.
good=${MODEL_TEST_GOOD:-build/vcvt_tile/vcvt_tile_func_ff.lib}
full() { MODEL_CHECK_DIR=$work/$1 scripts/model_check.sh vcvt_tile FF func $2 > $work/$1.out 2>&1; echo $? > $work/$1.status; }

echo "case good_view"
full good_view $good
check succeeded $work/good_view.status
check has $work/good_view.out "model_check: PASS"

echo "case good_view_hold_arc"
tclsh tests/model/change_arc.tcl $good $work/good_hold_arc.lib tests/cases/model/hold_arc.txt
full good_hold_arc $work/good_hold_arc.lib
check exited $work/good_hold_arc.status
check has $work/good_hold_arc.out "FAIL input hold slack: 1 of"
check beyond_is $work/good_hold_arc/differences.tsv "hold:in_src_fmt[1]:rise "

echo "case good_view_output_arc"
tclsh tests/model/change_arc.tcl $good $work/good_output_arc.lib tests/cases/model/output_arc.txt
full good_output_arc $work/good_output_arc.lib
check exited $work/good_output_arc.status
check beyond_is $work/good_output_arc/differences.tsv "out_max:out_data[7]:fall out_setup:out_data[7]:fall "

echo "case good_view_earliest_arc"
tclsh tests/model/change_arc.tcl $good $work/good_earliest_arc.lib tests/cases/model/earliest_arc.txt
full good_earliest_arc $work/good_earliest_arc.lib
check exited $work/good_earliest_arc.status
check beyond_is $work/good_earliest_arc/differences.tsv "out_hold:out_data[7]:rise out_min:out_data[7]:rise "

# -----------------------------------------------------------------------------
# Inputs the check cannot read
# -----------------------------------------------------------------------------
echo "case unknown_command"
measure $model tests/cases/model/unknown_command.sdc $work/unknown_command.tsv > $work/unknown_command.out 2>&1
echo $? > $work/unknown_command.status
check exited $work/unknown_command.status
check has $work/unknown_command.out "'set_data_check' is not a command the check knows"

echo "case missing_model"
scripts/model_check.sh vcvt_tile FF func $work/no_such_view.lib > $work/missing_model.out 2>&1
echo $? > $work/missing_model.status
check exited $work/missing_model.status
check has $work/missing_model.out "FAIL missing input"

echo "case truncated_measurements"
head -n 200 $work/original.tsv > $work/truncated.tsv
printf 'setup\tin_first\trise\n' >> $work/truncated.tsv
tclsh scripts/model_compare.tcl $work/original.tsv $work/truncated.tsv $work/truncated_differences.tsv \
  > $work/truncated.out 2>&1
echo $? > $work/truncated.status
check exited $work/truncated.status
check has $work/truncated.out "cannot read"

echo "model tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
