# =============================================================================
# global_route.tcl
# Top-level global routing and the gate to detailed routing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open cts {SS FF}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Signals use M2 to M7. Over the tiles, which block M1 to M6, only M7 is
# left, between the grid's M7 straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
top_report_corners global_route_initial

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# Hold buffers from one round lengthen wires that the next round repairs, so
# up to three rounds are run, each with incremental rerouting.
for {set round 1} {$round <= 3} {incr round} {
  repair_design
  repair_timing -setup_margin 5 -hold_margin 8 -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "global_route: round %d, setup slack %.1f ps at SS, hold slack %.1f ps at FF" $round $setup $hold]
  if {$setup >= 0.0 && $hold >= 0.0} {
    break
  }
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Gate to detailed routing
# -----------------------------------------------------------------------------
top_report_corners global_route
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
if {$setup < -15.0 || $hold < 0.0} {
  flow_save global_route_failed
  utl::error FLW 50 [format "setup slack %.1f ps at SS or hold slack %.1f ps at FF too far off for detailed routing" $setup $hold]
}
flow_save global_route
