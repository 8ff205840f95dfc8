# =============================================================================
# route.tcl
# Lane tile detailed routing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt_tile/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# The guides of the global routes are kept in the database.
read_db $build_dir/global_route.odb

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# A run that has not converged by the last iteration ends with markers left,
# and the stage fails on them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -droute_end_iter 30 -output_drc $build_dir/route.drc.rpt -verbose 1
set report [open $build_dir/route.drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $markers violations after detailed routing"
if {$markers > 0} {
  utl::error FLW 51 "$markers routing violations remain, see $build_dir/route.drc.rpt"
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so this is expected to
# find nothing.
check_antennas -report_file $build_dir/route.antenna.rpt

flow_save route
