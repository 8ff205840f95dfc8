# =============================================================================
# eco.tcl
# Lane tile hold repair on the routed database
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/vcvt_tile/setup.tcl
source flow/vcvt_tile/report.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open route {SS FF}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Hold on extracted parasitics
# -----------------------------------------------------------------------------
# Hold is judged again on extracted parasitics, and every endpoint that
# misses at FF or SS gets buffers in front of it.
eco_extract $build_dir/route.odb $build_dir/eco.before.spef {SS FF}
tile_report_corners eco_before
set buffers [eco_hold_buffers eco_hold {FF SS} 0.0 5.0 6]
puts "eco: $buffers hold buffers placed"

if {$buffers > 0} {
  eco_place_and_route eco_hold $build_dir/eco.congestion.rpt
  eco_detailed_route $build_dir/eco.drc.rpt
}
flow_save eco
