#!/bin/bash
# =============================================================================
# power_ratio.sh
# Idle to full-load standard-cell power ratio at TT and SS
# =============================================================================
#
# Usage: scripts/power_ratio.sh vcvt_tile|vcvt
# TILE_NETLIST, TILE_SPEF, TOP_NETLIST and TOP_SPEF default to final.v and
# final.spef in TILE_BUILD_DIR and TOP_BUILD_DIR. An empty SPEF is left out.
# POWER_LIMIT_PCT can only tighten the specification's 15%. The breakdown by
# group and level, and of the top's own cells by origin, goes to
# breakdown.txt in POWER_BUILD as well.

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
level=${1:-}
tile_build=${TILE_BUILD_DIR:-build/vcvt_tile}
top_build=${TOP_BUILD_DIR:-build/vcvt}
tile_netlist=${TILE_NETLIST-$tile_build/final.v}
tile_spef=${TILE_SPEF-$tile_build/final.spef}
top_netlist=${TOP_NETLIST-$top_build/final.v}
top_spef=${TOP_SPEF-$top_build/final.spef}
build=${POWER_BUILD:-build/power/$level}
threads=${THREADS:-3}
seed=${POWER_SEED:-1}
limit=${POWER_LIMIT_PCT:-15}
min_coverage=95
sram_lib=build/sram/fakeregfile_128x64.lib
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

step_start=$SECONDS
step_done() {
  echo "step $1: $((SECONDS - step_start)) s"
  step_start=$SECONDS
}

awk -v limit="$limit" 'BEGIN { exit !(limit > 0 && limit <= 15) }' \
  || fail "limit $limit% is not within (0, 15]"

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------
# The tile is simulated in place, every copy from its netlist, and its power
# is that of the first copy. The top is the flat block, its own netlist with
# the tile netlist under every tile instance.
case $level in
  vcvt_tile)
    netlists=(tile)
    sources=("$tile_netlist")
    rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/vcvt_tile")))')
    scope="power_trace/bench/dut/g_tile[0]/u_tile"
    sdc=constraints/vcvt_tile_func.sdc
    spef=$tile_spef
    block_spef=
    level_sram_lib=
    sram_mw=
    ;;
  vcvt)
    netlists=(top tile)
    sources=("$top_netlist" "$tile_netlist")
    rtl=rtl/vcvt_pkg.sv
    scope="power_trace/bench/dut"
    sdc=constraints/vcvt_func.sdc
    spef=$top_spef
    block_spef=$tile_spef
    level_sram_lib=$sram_lib
    sram_mw=$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/vcvt.limits.toml", "rb"))["power"]["macro_mw"]["fakeregfile_128x64"])') \
      || fail "no locked SRAM power in signoff/vcvt.limits.toml"
    ;;
  *)
    echo "usage: scripts/power_ratio.sh vcvt_tile|vcvt" >&2
    exit 2
    ;;
esac

for file in "${sources[@]}" $spef $block_spef; do
  [ -s "$file" ] || fail "$file does not exist"
done
[ -n "$spef" ] || echo "note: no parasitics for $level, wire loads are left out"
if [ -n "$level_sram_lib" ] && [ ! -s "$level_sram_lib" ]; then
  mkdir -p "$(dirname "$level_sram_lib")"
  tclsh scripts/sram_liberty.tcl "$level_sram_lib" || fail "no SRAM Liberty"
fi
rm -rf "$build"
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Gate-level simulation
# -----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic and have no Liberty function
netlist_files=()
for index in "${!netlists[@]}"; do
  grep -vE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$' "${sources[$index]}" \
    > "$build/${netlists[$index]}.v"
  netlist_files+=("$build/${netlists[$index]}.v")
done

# The clock gate wrapper is in the list because the tile-level run keeps the
# top's RTL, whose gates need the ICG model too
python3 tests/scan/liberty_models.py "$build/cells.v" "${netlist_files[@]}" rtl/vcvt_clock_gate.sv -- \
  "$kit_lib"/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_211120.lib.gz \
  "$kit_lib"/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_TT_nldm_220122.lib.gz \
  "$kit_lib"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib \
  > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; fail "no cell models"; }

# Only the measured scope is traced. Net names that start with an underscore
# are traced too, because most of the netlist's nets have such names.
trace_scope=$(echo "$scope" | tr / .)
cat > "$build/trace.vlt" <<EOF
\`verilator_config
tracing_off -scope "power_trace*"
tracing_on -scope "$trace_scope*"
EOF
step_done models

# Gate merging is off (-fno-gate), because with tracing on Verilator 5.046
# stops with an internal error in V3Localize on the flat top.
verilator --binary --timing --trace --trace-underscore -j "$threads" -fno-dfg -fno-gate -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module power_trace -Mdir "$build/obj" "$build/trace.vlt" "$build/cells.v" "${netlist_files[@]}" \
  $rtl rtl/macro/fakeregfile_128x64.sv tb/vcvt_tb.sv scripts/power/power_trace.sv \
  > "$build/verilator.log" 2>&1 \
  || { grep -m20 '%Error' "$build/verilator.log"; fail "Verilator could not build $level"; }
step_done verilator

# Both runs from one random start. The first pass checks the bench and finds
# the window, the second repeats the run and dumps only inside it.
simulate() {
  "$build/obj/Vpower_trace" +test="$1" +verilator+rand+reset+2 +verilator+seed+"$seed" "${@:3}" \
    > "$build/$1.$2.log" 2>&1 || true
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' "$1"
}

simulate workload bench &
[ "$threads" -ge 2 ] || wait
simulate idle bench &
wait
for run in workload idle; do
  grep -E '^(FIGURE|BENCH)' "$build/$run.bench.log" | sed "s/^/$run: /"
  grep -q '^BENCH PASS' "$build/$run.bench.log" || fail "gate-level run $run does not pass"
done

declare -A window_from window_to
for run in workload idle; do
  window_from[$run]=$(figure "$build/$run.bench.log" ${run}_start_ns)
  window_to[$run]=$(figure "$build/$run.bench.log" ${run}_end_ns)
  [ -n "${window_from[$run]}" ] && [ -n "${window_to[$run]}" ] || fail "run $run prints no ${run} window"
  awk -v from="${window_from[$run]}" -v to="${window_to[$run]}" 'BEGIN { exit !(to - from >= 100) }' \
    || fail "the $run window ${window_from[$run]} to ${window_to[$run]} ns is shorter than 100 ns"
done
step_done bench

for run in workload idle; do
  simulate $run dump +dump_from_ns="${window_from[$run]}" +dump_to_ns="${window_to[$run]}" \
    +dump_file="$build/$run.vcd" &
  [ "$threads" -ge 2 ] || wait
done
wait
for run in workload idle; do
  grep -q '^POWER WINDOW' "$build/$run.dump.log" && [ -s "$build/$run.vcd" ] \
    || fail "run $run wrote no activity for its window"
done
step_done dump

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
status=0
sta_jobs=()
for run in workload idle; do
  LEVEL=$level NETLISTS="${netlist_files[*]}" SDC=$sdc SPEF=$spef BLOCK_SPEF=$block_spef \
    SRAM_LIB=$level_sram_lib SRAM_MW=$sram_mw VCD=$build/$run.vcd SCOPE=$scope WINDOW=$run MIN_COVERAGE=$min_coverage \
    OUT=$build/$run sta -no_init -exit scripts/power/power_window.tcl > "$build/$run.sta.log" 2>&1 &
  sta_jobs+=($!)
  if [ "$threads" -lt 2 ]; then
    wait "$!" || status=1
    sta_jobs=()
  fi
done
for job in "${sta_jobs[@]}"; do
  wait "$job" || status=1
done
for run in workload idle; do
  grep -E '^(activity|power) ' "$build/$run.sta.log" || true
done
if [ $status -ne 0 ]; then
  grep -h -m5 '^Error' "$build"/*.sta.log || true
  fail "power analysis failed"
fi

# Breakdown table
grep -h '^breakdown ' "$build"/workload.sta.log "$build"/idle.sta.log > "$build/breakdown.log" \
  || fail "power analysis printed no breakdown"
cat "$build/breakdown.log"
awk -v level="$level" '
  BEGIN {
    printf "Power breakdown of %s in mW\n\n", level
    printf "%-8s  %-6s  %-16s  %-14s  %10s  %10s  %10s  %10s\n", \
      "Window", "Corner", "Part", "Row", "Internal", "Switching", "Leakage", "Total"
  }
  {
    note = ""
    for (field = 15; field <= NF; field++)
      note = note " " $field
    printf "%-8s  %-6s  %-16s  %-14s  %10s  %10s  %10s  %10s%s\n", $2, $3, $4, $5, $7, $9, $11, $13, note
  }' "$build/breakdown.log" > "$build/breakdown.txt"
step_done sta

# -----------------------------------------------------------------------------
# Ratio
# -----------------------------------------------------------------------------
cat "$build"/workload.sta.log "$build"/idle.sta.log | awk -v limit="$limit" -v level="$level" '
  $1 == "power" {
    corner = $3
    sub(":", "", corner)
    power[$2, corner] = $(NF - 1)
  }
  END {
    status = 0
    split("tt ss", order)
    for (position = 1; position <= 2; position++) {
      corner = order[position]
      full = power["workload", corner]
      idle = power["idle", corner]
      if (full == "" || idle == "" || full <= 0) {
        printf "POWER FAIL: no %s power at %s\n", (full == "" || full <= 0) ? "full-load" : "idle", corner
        status = 1
        continue
      }
      ratio = 100.0 * idle / full
      printf "%s %s: idle %.4f mW, full load %.4f mW, idle_ratio_pct %.2f (limit %g)\n", \
        level, corner, idle, full, ratio, limit
      if (ratio > limit) {
        printf "POWER FAIL: idle power at %s is %.2f%% of full load, over %g%%\n", corner, ratio, limit
        status = 1
      }
    }
    exit status
  }' || fail "$level"
echo "POWER PASS"
