# =============================================================================
# handoff_inputs.sh
# Final views of each level, for hand-off SDC scripts
# =============================================================================
#
# Sourced by handoff_sdc.sh and check_handoff_sdc.sh. Every path can be moved
# by its variable, the tile's timing views in particular. The top reads the
# tile's func views in both modes, as its sign-off does.

HANDOFF_TILE_BUILD=${HANDOFF_TILE_BUILD:-build/vcvt_tile}
HANDOFF_TOP_BUILD=${HANDOFF_TOP_BUILD:-build/vcvt}
HANDOFF_TILE_LEF=${HANDOFF_TILE_LEF:-$HANDOFF_TILE_BUILD/vcvt_tile.lef}
HANDOFF_TILE_LIBERTY_SS=${HANDOFF_TILE_LIBERTY_SS:-$HANDOFF_TILE_BUILD/vcvt_tile_func_ss.lib}
HANDOFF_TILE_LIBERTY_TT=${HANDOFF_TILE_LIBERTY_TT:-$HANDOFF_TILE_BUILD/vcvt_tile_func_tt.lib}
HANDOFF_TILE_LIBERTY_FF=${HANDOFF_TILE_LIBERTY_FF:-$HANDOFF_TILE_BUILD/vcvt_tile_func_ff.lib}
HANDOFF_SRAM_LIBERTY=${HANDOFF_SRAM_LIBERTY:-build/sram/fakeregfile_128x64.lib}
HANDOFF_SRAM_LEF=${HANDOFF_SRAM_LEF:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef/fakeregfile_128x64.lef}
HANDOFF_CONSTRAINTS=${HANDOFF_CONSTRAINTS:-constraints}
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}

# level_inputs LEVEL MODE CORNER: exports the netlist, parasitics and macro
# views. HANDOFF_TILE_LIBERTY_SHIFT_SS and the like give the top's shift mode
# tile views of its own.
level_inputs() {
  HANDOFF_LEVEL=$1
  HANDOFF_CORNER=$3
  case $1 in
    vcvt_tile)
      build=$HANDOFF_TILE_BUILD
      HANDOFF_MACRO_LEFS=
      HANDOFF_MACRO_LIBERTY=
      ;;
    vcvt)
      build=$HANDOFF_TOP_BUILD
      eval "tile_liberty=\${HANDOFF_TILE_LIBERTY_$(echo "$2" | tr a-z A-Z)_$3:-\$HANDOFF_TILE_LIBERTY_$3}"
      HANDOFF_MACRO_LEFS="$HANDOFF_SRAM_LEF $HANDOFF_TILE_LEF"
      HANDOFF_MACRO_LIBERTY="$HANDOFF_SRAM_LIBERTY $tile_liberty"
      ;;
    *)
      echo "unknown level $1" >&2
      return 1
      ;;
  esac
  HANDOFF_NETLIST=$build/final.v
  HANDOFF_SPEF=$build/final.spef
  export HANDOFF_LEVEL HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_MACRO_LEFS HANDOFF_MACRO_LIBERTY
}

# run_limited COMMAND...: runs in the background, at most HANDOFF_THREADS at
# once, and counts failures in failures
running=0
failures=0
run_limited() {
  "$@" &
  running=$((running + 1))
  if [ "$running" -ge "${HANDOFF_THREADS:-6}" ]; then
    wait -n || failures=$((failures + 1))
    running=$((running - 1))
  fi
}

wait_all() {
  while [ "$running" -gt 0 ]; do
    wait -n || failures=$((failures + 1))
    running=$((running - 1))
  done
}
