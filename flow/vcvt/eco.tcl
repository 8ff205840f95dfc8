# =============================================================================
# eco.tcl
# Top-level hold repair on the routed database
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open route {SS FF}
source flow/vcvt/layer_rc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Hold on extracted parasitics
# -----------------------------------------------------------------------------
# The routed wires into the SRAMs came out faster than their global routes,
# so hold is judged again on extracted parasitics. Every endpoint is held to
# 5 ps at FF and SS.
eco_extract $build_dir/route.odb $build_dir/eco.before.spef {SS FF}
# The port budgets name the register nearest the mean clock arrival when the
# constraints are read, so they are read again on the extracted wires. Read
# before extraction, with no wires, they named in run P8 a register whose
# clock came about 46 ps before the mean at FF, and the inputs into the
# staging load registers read -14.7 ps of hold where the same database
# timed after the extraction reads -6.2 ps.
flow_read_sdc $flow_sdc
top_report_corners eco_before

# In run P6 detailed routing of 22 hold buffers had not converged after two
# iterations of 19 minutes each (292 and 247 spacing markers on M1 and M2),
# so the routed database can be passed on unchanged with ECO_SKIP set.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  puts "eco: skipped, the routed database goes on unchanged"
  flow_save eco
  exit
}
set buffers [eco_hold_buffers eco_hold {FF SS} 5.0 5.0 8]
puts "eco: $buffers hold buffers placed"

if {$buffers > 0} {
  eco_place_and_route eco_hold $build_dir/eco.congestion.rpt
  eco_detailed_route $build_dir/eco.drc.rpt
}
flow_save eco
