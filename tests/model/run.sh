#!/bin/bash
# =============================================================================
# run.sh
# Model check rejects bad timing models
# =============================================================================
#
# Usage: tests/model/run.sh
# Reads the tile's final netlist, SPEF and FF views and the top's final
# netlist, SPEF and func FF view under build/ (MODEL_CHECK_NETLIST,
# MODEL_CHECK_SPEF, MODEL_TEST_VIEW, MODEL_TEST_GOOD, MODEL_TEST_TOP_*).
# MODEL_TEST_SCALAR may name a release 1.3 view of the tile at FF; by
# default one is made from the good view. Each case must fail for its own
# reason only.

set -u
cd "$(dirname "$0")/../.."

model=${MODEL_TEST_VIEW:-build/vcvt_tile/vcvt_tile_ff.lib}
good=${MODEL_TEST_GOOD:-build/vcvt_tile/vcvt_tile_func_ff.lib}
top_netlist=${MODEL_TEST_TOP_NETLIST:-build/vcvt/final.v}
top_spef=${MODEL_TEST_TOP_SPEF:-build/vcvt/final.spef}
top_view=${MODEL_TEST_TOP_VIEW:-build/vcvt/vcvt_func_ff.lib}
work=${MODEL_TEST_DIR:-build/mcheck/test}
mkdir -p $work
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}
source tests/assert.sh

# Failing rows of a differences file, as kind:port:edge, or with the point
beyond() { awk -F'\t' '$9 ~ /^FAIL/ { print $1 ":" $2 ":" $3 }' "$1" | sort -u | tr '\n' ' '; }
beyond_is() { [ "$(beyond "$1")" = "$2" ]; }
beyond_at() { awk -F'\t' '$9 ~ /^FAIL/ { print $1 ":" $2 ":" $3 ":" $4 }' "$1" | sort -u | tr '\n' ' '; }
beyond_at_is() { [ "$(beyond_at "$1")" = "$2" ]; }

# Every row of one kind, port and edge (at one point, if given) moved by
# the change, model minus reference, within 0.01 ps
moved_by() {
  awk -F'\t' -v kind=$2 -v name="$3" -v edge=$4 -v change=$5 -v point="${6:-}" '
    $1 == kind && $2 == name && $3 == edge && (point == "" || $4 == point) {
      found = 1
      if ($7 - change >= 0.01 || change - $7 >= 0.01) bad = 1
    }
    END { exit !(found && !bad) }' "$1"
}

# No failing row of the listed kinds at a point whose label matches
none_beyond_at() {
  ! awk -F'\t' -v kinds="$2" -v pattern="$3" '
    BEGIN { split(kinds, list, " "); for (i in list) wanted[list[i]] = 1 }
    $9 ~ /^FAIL/ && ($1 in wanted) && $4 ~ pattern { found = 1 }
    END { exit !found }' "$1"
}

# Failing rows of the listed kinds only at points whose label matches
beyond_only_at() {
  awk -F'\t' -v kinds="$2" -v pattern="$3" '
    BEGIN { split(kinds, list, " "); for (i in list) wanted[list[i]] = 1 }
    $9 ~ /^FAIL/ && ($1 in wanted) { found = 1; if ($4 !~ pattern) bad = 1 }
    END { exit !(found && !bad) }' "$1"
}

same() { cmp -s "$1" "$2"; }

# Points of one axis as the check printed them, and the two beside one
points_of() { sed -n "s/^model_check: $2 \(.*\) \(ps\|fF\).*/\1/p" "$1" | head -n 1; }
beside() { echo "$1" | tr ' ' '\n' | awk -v value="$2" '{ point[NR] = $1 } $1 == value { at = NR } END { print point[at - 1], point[at + 1] }'; }

# One model session of the tile at FF over the view's own points
measure() {
  env MODEL_CHECK_ROLE=model MODEL_CHECK_LEVEL=vcvt_tile MODEL_CHECK_CORNER=FF \
    MODEL_CHECK_SDC=${2:-constraints/vcvt_tile_func.sdc} MODEL_CHECK_MODEL=$1 \
    MODEL_CHECK_OUTPUT=$3 MODEL_CHECK_THREADS=1 \
    sta -no_init -no_splash -exit scripts/model_check.tcl
}

# A model session's measurements as a reference, with the latency report
# that a reference session adds
as_reference() {
  awk -F'\t' -v OFS='\t' '{ print }
    $1 == "tree_min" || $1 == "tree_max" { sub(/^tree_/, "tree_report_", $1); print }' "$1" > "$2"
}

# Measure a changed view and compare it with the original
against_original() {
  local name=$1 view=$2
  measure $view "" $work/$name.tsv > $work/$name.log 2>&1
  tclsh scripts/model_compare.tcl $work/original_reference.tsv $work/$name.tsv \
    $work/${name}_differences.tsv $work/${name}_points.tsv > $work/$name.out 2>&1
  echo $? > $work/$name.status
}

# Full check of the tile at FF, in its own work folder
full() {
  local name=$1 view=$2
  shift 2
  env "$@" MODEL_CHECK_DIR=$work/$name scripts/model_check.sh vcvt_tile FF func $view > $work/$name.out 2>&1
  echo $? > $work/$name.status
}

change() { python3 tests/model/change_view.py "$1" "$2" tests/cases/model/$3.txt > /dev/null; }

# -----------------------------------------------------------------------------
# Release 1.1 tile view at FF
# -----------------------------------------------------------------------------
# Its input pins carry the constraints' 10 fF input load and its hold checks
# are kinder than the tile's own timing. It is timed at release 1.3's
# conditions.
echo "case release_view"
full release_view $model MODEL_CHECK_CLOCK_SLEWS=34 MODEL_CHECK_DATA_SLEWS=15 MODEL_CHECK_LOADS=10
check exited $work/release_view.status
check has $work/release_view.out "FAIL input pin capacitance"
check has $work/release_view.out "FAIL input hold slack"
check lacks $work/release_view.out "session exit"

# -----------------------------------------------------------------------------
# Release 1.3 tile view at a slow edge
# -----------------------------------------------------------------------------
# Exact at its own 15 ps data edge, wrong at the kit's 320 ps limit, and
# without any limit on its pins
echo "case scalar_view"
scalar=${MODEL_TEST_SCALAR:-}
if [ -z "$scalar" ]; then
  scalar=$work/scalar_view.lib
  change $good $scalar scalar_view
fi
full scalar_view $scalar MODEL_CHECK_CLOCK_SLEWS=34 "MODEL_CHECK_DATA_SLEWS=15 320" MODEL_CHECK_LOADS=10
check exited $work/scalar_view.status
check lacks $work/scalar_view.out "session exit"
check has $work/scalar_view.out "FAIL input setup slack"
check has $work/scalar_view.out "FAIL input hold slack"
check has $work/scalar_view.out "inputs without max_transition"
check has $work/scalar_view.out "outputs without max_capacitance"
check beyond_only_at $work/scalar_view/differences.tsv "setup hold" "^c=34,d=320$"
check none_beyond_at $work/scalar_view/differences.tsv "setup hold" "^c=34,d=15$"

echo "case scalar_without_points"
full scalar_without_points $scalar
check exited $work/scalar_without_points.status
check has $work/scalar_without_points.out "session exit"
check has $work/scalar_without_points/model.log "the view has no clock index, and MODEL_CHECK_CLOCK_SLEWS is not set"

# -----------------------------------------------------------------------------
# A view that passes
# -----------------------------------------------------------------------------
# Against the tile's own timing over the view's own points, as in make
# signoff
echo "case good_view"
full good_view $good
check succeeded $work/good_view.status
check has $work/good_view.out "model_check: PASS"

# -----------------------------------------------------------------------------
# Changed copies against the view they were made from
# -----------------------------------------------------------------------------
# Every other figure then matches exactly, so only the change may fail. A
# moved arc moves the output's arrival by the change times the SDC's late
# derate of 1.05.
echo "case same_view"
measure $good "" $work/original.tsv > $work/original.log 2>&1
echo $? > $work/original.status
check succeeded $work/original.status
as_reference $work/original.tsv $work/original_reference.tsv
tclsh scripts/model_compare.tcl $work/original_reference.tsv $work/original.tsv $work/same.tsv \
  $work/same_points.tsv > $work/same.out 2>&1
echo $? > $work/same.status
check succeeded $work/same.status
check has $work/same.out "model_check: PASS"
clocks=$(points_of $work/original.log "clock slews")
datas=$(points_of $work/original.log "data slews")
loads=$(points_of $work/original.log loads)
first_load=${loads%% *}
last_load=${loads##* }

echo "case hold_arc"
change $good $work/hold_arc.lib hold_arc
against_original hold_arc $work/hold_arc.lib
check exited $work/hold_arc.status
check has $work/hold_arc.out "FAIL input hold slack: $(( $(echo $clocks | wc -w) * $(echo $datas | wc -w) )) of"
check beyond_is $work/hold_arc_differences.tsv "hold:in_src_fmt[1]:rise "
check moved_by $work/hold_arc_differences.tsv hold "in_src_fmt[1]" rise -5.0

echo "case output_arc"
change $good $work/output_arc.lib output_arc
against_original output_arc $work/output_arc.lib
check exited $work/output_arc.status
check beyond_is $work/output_arc_differences.tsv "out_max:out_data[7]:fall out_setup:out_data[7]:fall "
check moved_by $work/output_arc_differences.tsv out_max "out_data[7]" fall 3.15

echo "case earliest_arc"
change $good $work/earliest_arc.lib earliest_arc
against_original earliest_arc $work/earliest_arc.lib
check exited $work/earliest_arc.status
check beyond_is $work/earliest_arc_differences.tsv "out_hold:out_data[7]:rise out_min:out_data[7]:rise "

# One index point moved by 1.8 ps fails there alone. The points half way
# to the next index on one axis move by half of that and each cell centre
# by a quarter, on both sides.
echo "case moved_point"
change $good $work/moved_point.lib moved_point
against_original moved_point $work/moved_point.lib
check exited $work/moved_point.status
check beyond_at_is $work/moved_point_differences.tsv "setup:in_src_fmt[1]:rise:c=40,d=80 "
check moved_by $work/moved_point_differences.tsv setup "in_src_fmt[1]" rise -1.8 c=40,d=80
read clock_below clock_above <<< "$(beside "$clocks" 40)"
read data_below data_above <<< "$(beside "$datas" 80)"
for point in c=40,d=$data_below c=40,d=$data_above c=$clock_below,d=80 c=$clock_above,d=80; do
  check moved_by $work/moved_point_differences.tsv setup "in_src_fmt[1]" rise -0.9 $point
done
for point in c=$clock_below,d=$data_below c=$clock_above,d=$data_above; do
  check moved_by $work/moved_point_differences.tsv setup "in_src_fmt[1]" rise -0.45 $point
done

# Every arc at its smallest load: exact there, wrong at every other load
echo "case flat_load"
change $good $work/flat_load.lib flat_load
against_original flat_load $work/flat_load.lib
check exited $work/flat_load.status
beyond <(awk -F'\t' '$1 != "out_slew_max" && $1 != "out_slew_min"' $work/flat_load_differences.tsv) \
  > $work/flat_load_beyond.txt
awk -F'\t' '$1 ~ /^out_(max|min|setup|hold)$/ && $5 != "none" { print $1 ":" $2 ":" $3 }' $work/original.tsv |
  sort -u | tr '\n' ' ' > $work/flat_load_arcs.txt
check same $work/flat_load_beyond.txt $work/flat_load_arcs.txt
check has $work/flat_load.out "FAIL output max transition"
check none_beyond_at $work/flat_load_differences.tsv "out_max out_min out_slew_max out_slew_min" ",l=$first_load\$"

echo "case missing_hold"
change $good $work/missing_hold.lib missing_hold
against_original missing_hold $work/missing_hold.lib
check exited $work/missing_hold.status
check has $work/missing_hold.out "FAIL input hold slack: $(( 2 * $(echo $clocks | wc -w) * $(echo $datas | wc -w) )) that the netlist has and the model lacks (in_src_fmt[2]"
check beyond_is $work/missing_hold_differences.tsv "hold:in_src_fmt[2]:fall hold:in_src_fmt[2]:rise "

echo "case missing_limit"
change $good $work/missing_limit.lib missing_limit
against_original missing_limit $work/missing_limit.lib
check exited $work/missing_limit.status
check has $work/missing_limit.out "FAIL 1 inputs without max_transition (in_first)"
check beyond_is $work/missing_limit_differences.tsv ""

echo "case moved_limit"
change $good $work/moved_limit.lib moved_limit
against_original moved_limit $work/moved_limit.lib
check exited $work/moved_limit.status
check has $work/moved_limit.out "FAIL 1 outputs whose max_capacitance is not their largest index (out_data[62]"
check beyond_is $work/moved_limit_differences.tsv ""

# Compared at three decimals, this limit failed as P33's scan_out[8] did
echo "case limit_rounding"
change $good $work/limit_rounding.lib limit_rounding
against_original limit_rounding $work/limit_rounding.lib
check succeeded $work/limit_rounding.status
check lacks $work/limit_rounding.out "largest index"
check beyond_is $work/limit_rounding_differences.tsv ""

# -----------------------------------------------------------------------------
# Changed copies against the tile's own timing
# -----------------------------------------------------------------------------
echo "case good_view_hold_arc"
full good_hold_arc $work/hold_arc.lib MODEL_CHECK_CLOCK_SLEWS=40 MODEL_CHECK_DATA_SLEWS=20 MODEL_CHECK_LOADS=11.52
check exited $work/good_hold_arc.status
check has $work/good_hold_arc.out "FAIL input hold slack: 1 of"
check beyond_is $work/good_hold_arc/differences.tsv "hold:in_src_fmt[1]:rise "

echo "case good_view_output_arc"
full good_output_arc $work/output_arc.lib MODEL_CHECK_CLOCK_SLEWS=40 MODEL_CHECK_DATA_SLEWS=20 MODEL_CHECK_LOADS=11.52
check exited $work/good_output_arc.status
check beyond_is $work/good_output_arc/differences.tsv "out_max:out_data[7]:fall out_setup:out_data[7]:fall "

echo "case good_view_earliest_arc"
full good_earliest_arc $work/earliest_arc.lib MODEL_CHECK_CLOCK_SLEWS=40 MODEL_CHECK_DATA_SLEWS=20 MODEL_CHECK_LOADS=11.52
check exited $work/good_earliest_arc.status
check beyond_is $work/good_earliest_arc/differences.tsv "out_hold:out_data[7]:rise out_min:out_data[7]:rise "

echo "case good_view_moved_point"
full good_moved_point $work/moved_point.lib
check exited $work/good_moved_point.status
check has $work/good_moved_point.out "FAIL input setup slack"
check has <(beyond_at $work/good_moved_point/differences.tsv) "setup:in_src_fmt[1]:rise:c=40,d=80 "
check beyond_is <(awk -F'\t' '$1 == "setup" || $1 == "hold"' $work/good_moved_point/differences.tsv) \
  "setup:in_src_fmt[1]:rise "

# Loads are timed at every index, each with the SPEF read for it
echo "case good_view_flat_load"
full good_flat_load $work/flat_load.lib MODEL_CHECK_CLOCK_SLEWS=40 MODEL_CHECK_DATA_SLEWS=20
check exited $work/good_flat_load.status
check has $work/good_flat_load.out "FAIL output max arrival"
check lacks $work/good_flat_load.out "FAIL input"
check none_beyond_at $work/good_flat_load/differences.tsv "out_max out_min out_slew_max out_slew_min" ",l=$first_load\$"
check has <(beyond_at $work/good_flat_load/differences.tsv) ":c=40,l=$last_load "

# -----------------------------------------------------------------------------
# Tile latency in the top's reference
# -----------------------------------------------------------------------------
# The reference adds a tile view's clock tree path 100 ps longer than the
# linked view that OpenSTA's latency report reads.
echo "case tile_latency"
change $good $work/tile_latency.lib tile_latency
env MODEL_CHECK_DIR=$work/tile_latency MODEL_CHECK_NETLIST=$top_netlist MODEL_CHECK_SPEF=$top_spef \
  MODEL_CHECK_TILE_MODEL=$good MODEL_CHECK_TILE_TREE=$work/tile_latency.lib \
  "MODEL_CHECK_PATH_DELAY_PORTS=rst_n apb_rst_n" MODEL_CHECK_CLOCK_SLEWS=40 MODEL_CHECK_DATA_SLEWS=20 \
  MODEL_CHECK_LOADS=11.52 scripts/model_check.sh vcvt FF func $top_view > $work/tile_latency.out 2>&1
echo $? > $work/tile_latency.status
check exited $work/tile_latency.status
check lacks $work/tile_latency.out "session exit"
check has $work/tile_latency.out "FAIL reference clock tree path with the tiles' latencies differs from report_clock_latency: tree_max clk rise c=40"
check beyond_is <(grep '_report' $work/tile_latency/differences.tsv) "tree_max_report:clk:rise "

# -----------------------------------------------------------------------------
# Inputs the check cannot read
# -----------------------------------------------------------------------------
echo "case unreadable_line"
change $good $work/unreadable_line.lib unreadable_line
measure $work/unreadable_line.lib "" $work/unreadable_line.tsv > $work/unreadable_line.out 2>&1
echo $? > $work/unreadable_line.status
check exited $work/unreadable_line.status
check has $work/unreadable_line.out "cannot read 'timing_type hold_rising'"

echo "case unknown_command"
measure $good tests/cases/model/unknown_command.sdc $work/unknown_command.tsv > $work/unknown_command.out 2>&1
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
printf 'setup\tin_first\trise\t-\n' >> $work/truncated.tsv
tclsh scripts/model_compare.tcl $work/original_reference.tsv $work/truncated.tsv $work/truncated_differences.tsv \
  $work/truncated_points.tsv > $work/truncated.out 2>&1
echo $? > $work/truncated.status
check exited $work/truncated.status
check has $work/truncated.out "cannot read"

echo "model tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
