# =============================================================================
# abstract.tcl
# Top-level abstract and timing model for one corner
# =============================================================================

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# One corner a session, as for the tile. The model rests on the SRAM's
# typical view at every corner and on the tiles' models, so it is an
# estimate.
set ::timing_view 1
flow_open final $corner
read_spef -corner $corner $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc

set suffix [string tolower $corner]
write_timing_model -library_name vcvt_${suffix}_estimate -cell_name vcvt $build_dir/vcvt_$suffix.lib.tmp
file rename -force $build_dir/vcvt_$suffix.lib.tmp $build_dir/vcvt_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/vcvt.lef.tmp
  file rename -force $build_dir/vcvt.lef.tmp $build_dir/vcvt.lef
}
