# =============================================================================
# global_route.tcl
# Top-level global routing and the gate to detailed routing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source flow/vcvt/clock_tree.tcl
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
# Clock balance on routed wires
# -----------------------------------------------------------------------------
# Routed, the gated branches under the clock gates came out about 55 ps later
# than the registers on the free branch, and the tile trunk 65 ps later than
# its estimate. The free branch is delayed at its root until it meets the
# gated ones, and then each trunk is delayed again until its macros or far
# registers meet the registers. Delays can only be added, so a trunk that is
# already late stays as it is. The nets are routed again from scratch after
# the edits, from a placement estimate, since the routed estimate of nets
# edited after routing left the parasitics in a state that repair refused
# (EST-0104).
set registers [register_clock_pins clk]
set free {}
set gated {}
foreach pin $registers {
  if {[string match *clk_regs* [get_full_name [get_nets -of_objects $pin]]]} {
    lappend free $pin
  } else {
    lappend gated $pin
  }
}
balance_trunk clkbuf_regs_0_clk register_route_delay $free [mean_arrival $gated] global_routing
set register_mean [mean_arrival $registers]
set tile_insertion [tile_insertion_delay $tile_build/vcvt_tile_ss.lib]
balance_trunk tile_clock tile_route_delay [macro_clock_pins vcvt_tile clk] \
  [expr {$register_mean - $tile_insertion}] global_routing
balance_trunk sram_clock sram_route_delay [macro_clock_pins $sram {rclk wclk}] \
  [expr {$register_mean - 40.0}] global_routing
foreach edge {north south} {
  set far_registers [register_clock_pins clk copy_clock_$edge]
  if {[llength $far_registers] > 0} {
    balance_trunk copy_clock_$edge copy_clock_${edge}_route_delay $far_registers $register_mean global_routing
  }
}
detailed_placement
estimate_parasitics -placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
top_report_corners global_route_balanced

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# In run P5 hold at the SRAM inputs fell by 36 ps at FF from the global
# routes to extraction, because their routed wires came out shorter. Their
# clock pins carry 42 ps of hold uncertainty here in place of the clock's
# 8 ps, so that repair leaves that shift and a few ps more. Slew is repaired
# with a fifth in hand, because routed wires gave up to 38% more slew than
# their global routes.
set_clock_uncertainty -hold 42 [macro_clock_pins $sram {rclk wclk}]

# Hold buffers from one round lengthen wires that the next round repairs, so
# up to three rounds are run, each with incremental rerouting.
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin 20 -cap_margin 20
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

# Repair can leave a hold miss on a scan input whose driver also feeds
# functional paths (RSZ-0064). Each such endpoint gets a buffer of its own
# in front of the pin.
set misses [find_timing_paths -path_delay min -scenes FF -group_path_count 100 -slack_max 0.0]
if {[llength $misses] > 0} {
  global_route -start_incremental
  set count 0
  foreach path $misses {
    set pin [get_property $path endpoint]
    incr count
    insert_buffer -buffer_cell [kit_cell BUFx2 RVT] -load_pins $pin \
      -buffer_name hold_patch_$count -net_name hold_patch_net_$count
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt
  estimate_parasitics -global_routing
  puts "global_route: $count hold buffers placed at endpoint pins"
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
