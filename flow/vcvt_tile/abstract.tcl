# =============================================================================
# abstract.tcl
# Lane tile abstract and timing model for one corner
# =============================================================================

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt_tile/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# Each model is written in a session with its corner alone, from an SDC
# without a driver on the clock, because write_timing_model adds that driver
# to every arc. The library name marks it as an estimate from the placed
# tile with an ideal clock.
set ::timing_view 1
flow_open place $corner
estimate_parasitics -placement

set suffix [string tolower $corner]
write_timing_model -library_name vcvt_tile_${suffix}_placed_estimate -cell_name vcvt_tile \
  $build_dir/vcvt_tile_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/vcvt_tile.lef
}
