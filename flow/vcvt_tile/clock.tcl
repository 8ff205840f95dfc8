# =============================================================================
# clock.tcl
# Lane tile clock tree and timing repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt_tile/setup.tcl
source flow/vcvt_tile/report.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# Setup is repaired at SS and hold at FF, so both corners are loaded.
flow_open place {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The root gate and the nine stage gates are inner nodes of the tree. The
# builder grows one subtree under each gate and then balances the gated
# branches by delay buffers above the gates. The dummy loads are left out
# because the builder finds no layout for the SLVT inverter it picks.
set clock_buffers [lmap size {BUFx4 BUFx8 BUFx12f} {kit_cell $size LVT}]
clock_tree_synthesis -root_buf [kit_cell BUFx12f LVT] -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report $build_dir/cts.tree.rpt {
  report_cts
}

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------
# Reading the constraints again moves every port budget to the mean clock
# arrival of the registers.
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
detailed_placement
estimate_parasitics -placement
tile_report_corners cts_tree

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Hold keeps a margin for the flat timing of the top, where hold inside the
# tile reads a few picoseconds worse than alone. The lane-in registers take
# both their setup and their hold window from the port budgets, so a larger
# margin would trade their setup away.
repair_timing -setup_margin 5 -hold_margin 8 -repair_tns 100
global_connect

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
tile_report_corners cts
flow_report $build_dir/cts.area.rpt {
  report_design_area
  report_cell_usage -verbose
}
flow_save cts
