# =============================================================================
# top_sta_open.tcl
# One STA session of a top database at one corner, as the top's flow times it
# =============================================================================

# Sourced by scripts/top_table.tcl and scripts/tile_input_slews.tcl.
# TABLE_ODB and TABLE_SPEF name one stage of a top run and TABLE_CORNER its
# corner. The top is timed with the flow constraints and the tile views
# that flow/vcvt/setup.tcl names, with the clock propagated.
set build_dir [file dirname $::env(TABLE_ODB)]
set corner $::env(TABLE_CORNER)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/clock_tree.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

read_db $::env(TABLE_ODB)
flow_read_liberty [list $corner] $flow_vts $macro_liberty
flow_set_parasitics
source flow/vcvt/layer_rc.tcl
read_spef -corner $corner $::env(TABLE_SPEF)
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
set_propagated_clock [all_clocks]
