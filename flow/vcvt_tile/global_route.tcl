# =============================================================================
# global_route.tcl
# Lane tile global routing and the gate to detailed routing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt_tile/setup.tcl
source flow/vcvt_tile/report.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open cts {SS FF}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Signals stay on M2 to M6, below the top's M7. The clock keeps to M4 and
# above, where its wires were estimated. M1 carries the rails and pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow that remains.
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
tile_report_corners global_route_initial

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# Routed wires on M2 and M3 are slower than the placement estimate, so
# timing is repaired again and only the nets of moved cells are rerouted.
repair_design
repair_timing -setup_margin 5 -hold_margin 8 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# -----------------------------------------------------------------------------
# Gate to detailed routing
# -----------------------------------------------------------------------------
# Detailed routing starts only from a tile that nearly meets timing on its
# global routes: setup within 15 ps at SS and hold met at FF.
tile_report_corners global_route
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
if {$setup < -15.0 || $hold < 0.0} {
  utl::error FLW 50 [format "setup slack %.1f ps at SS or hold slack %.1f ps at FF too far off for detailed routing" $setup $hold]
}
flow_save global_route
