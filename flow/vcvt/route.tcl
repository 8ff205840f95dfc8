# =============================================================================
# route.tcl
# Top-level detailed routing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/global_route.odb

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -droute_end_iter 30 -output_drc $build_dir/route.drc.rpt -verbose 1
set report [open $build_dir/route.drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $markers violations after detailed routing"
if {$markers > 0} {
  utl::error FLW 51 "$markers routing violations remain, see $build_dir/route.drc.rpt"
}

# The kit's technology LEF has no antenna rules, and the abstracts of the
# tile and the SRAM carry no antenna values.
check_antennas -report_file $build_dir/route.antenna.rpt

flow_save route
