# =============================================================================
# abstract.tcl
# Lane tile abstract and timing model for one corner, from the final layout
# =============================================================================

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt_tile/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# Each model is written in a session with its corner alone, because with
# several corners loaded the fast model takes the slow clock-to-output. The
# constraints are read without a driver on the clock, because
# write_timing_model adds that driver to every arc. The model is timed on
# the routed tile's extracted parasitics with the built tree, so its arcs
# include the clock latency inside the tile.
set ::timing_view 1
flow_open final $corner
read_spef -corner $corner $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc

set suffix [string tolower $corner]
write_timing_model -library_name vcvt_tile_${suffix} -cell_name vcvt_tile \
  $build_dir/vcvt_tile_$suffix.lib.tmp
file rename -force $build_dir/vcvt_tile_$suffix.lib.tmp $build_dir/vcvt_tile_$suffix.lib

utl::teeStringBegin
report_clock_latency -digits 1
set text [utl::teeStringEnd]
regexp -line {^\s*(\S+)\s+(\S+) latency$} $text -> early late
puts "abstract: clock latency at $corner $early to $late ps"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/vcvt_tile.lef.tmp
  file rename -force $build_dir/vcvt_tile.lef.tmp $build_dir/vcvt_tile.lef
}
