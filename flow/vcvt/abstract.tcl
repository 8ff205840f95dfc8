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

# One corner and mode a session, as for the tile, with the mode's
# constraints read while the clocks are still ideal. The model rests on
# the SRAM's typical view at every corner and on the tiles' models, so it
# is an estimate. The tiles are timed by their func views in both modes,
# as in the top's sign-off.
set mode   $::env(MODE)
set flow_sdc constraints/vcvt_$mode.sdc
set ::timing_view 1
flow_open final $corner
read_spef -corner $corner $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# In shift mode the enable's constant moves from the port to its loads
# other than the clock gates, which OpenSTA would otherwise close.
if {$mode eq "shift"} {
  source flow/common/shift_case.tcl
  shift_case scan_en 1
}

# Clock tree paths reach into the tiles through their own views, each read
# at the slew at that tile's clk pin
set suffix [string tolower $corner]
set tile_lib [lsearch -inline [dict get $macro_liberty $corner] *vcvt_tile_func_$suffix.lib]
source flow/common/model.tcl
set inner [dict create vcvt_tile [model_tree_of $tile_lib clk]]

# The clock index starts at 0 ps, where a consumer's clock tree synthesis
# reads a macro's tree path. The load index follows the tile's.
set peripheral [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[38]}]
set core [delete_from_list [all_inputs] [concat [get_ports {clk apb_clk}] $peripheral]]
set name vcvt_${mode}_$suffix
model_write $build_dir/$name.lib ${name}_estimate vcvt [dict create \
  clocks      [dict create clk $core apb_clk $peripheral] \
  clock_slews {0 20 40 60 80} \
  data_slews  {5 10 20 40 80 160 320} \
  loads       {1.44 2.16 2.88 4.32 5.76 8.64 11.52 14.4 17.28 20.16 23.04} \
  corner      $corner \
  spef        $build_dir/final.spef \
  inner       $inner]

if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/vcvt.lef.tmp
  file rename -force $build_dir/vcvt.lef.tmp $build_dir/vcvt.lef
}
