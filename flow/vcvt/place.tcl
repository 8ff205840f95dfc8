# =============================================================================
# place.tcl
# Top-level placement and design repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/stitch.tcl
source flow/vcvt/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open pdn SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Synthesis buffers go, so that placement and repair buffer on real wires.
# A fanout limit makes repair build trees for the scan enable and the
# stage enables, where slew repair alone strings buffers in a chain. The
# port buffers are BUFx4, because in run P5 the default BUFx2 on the load
# and op inputs drove routed wires up to 440 ps of slew at SS.
remove_buffers
buffer_ports -buffer_cell [kit_cell BUFx4 LVT]
set_max_fanout $max_fanout [current_design]
global_connect

global_placement -timing_driven -density $place_density
scan_stitch_chains {clk {32 6} apb_clk {38 1}} {rst_n apb_rst_n} [kit_cell BUFx2 LVT] $build_dir/scan_chains.rpt
global_connect
estimate_parasitics -placement

check_constraints
check_macros
check_supply_pins
flow_report_timing global_place
flow_save global_place
if {$::env(STOP_AFTER) eq "global_place"} {
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_tie_fanout -separation 1.0 [get_lib_pins [kit_cell TIELOx1 LVT]/L]
repair_tie_fanout -separation 1.0 [get_lib_pins [kit_cell TIEHIx1 LVT]/H]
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
flow_report_timing place
flow_report $build_dir/place.area.rpt {
  report_design_area
  report_cell_usage -verbose
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
flow_save place
write_def $build_dir/place.def
