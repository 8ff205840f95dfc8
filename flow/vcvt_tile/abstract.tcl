# =============================================================================
# abstract.tcl
# Lane tile abstract and timing models for one corner
# =============================================================================

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set mode      $::env(MODE)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt_tile/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# Each model is written in a session with its corner alone, because with
# several corners loaded the fast model takes the slow clock-to-output.
# The flow mode gives the views that the top's flow reads, written from
# the flow constraints as in release 1.1, so that the top's layout stands.
# The func and shift modes give the views that sign-off and chip
# integration read. Their constraints are read while the clock is still
# ideal, so that every budget counts from the clock port, and with
# ::timing_view set they leave the clock undriven and the inputs unloaded,
# because write_timing_model adds that driver to every arc and that load
# to every input pin.
set ::timing_view 1
if {$mode ne "flow"} {
  set flow_sdc constraints/vcvt_tile_$mode.sdc
}
flow_open final $corner
read_spef -corner $corner $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
if {$mode eq "flow"} {
  flow_read_sdc $flow_sdc
}

# In shift mode the enable's constant moves from the port to its loads
# other than the clock gates, which OpenSTA would otherwise close.
if {$mode eq "shift"} {
  source flow/common/shift_case.tcl
  shift_case scan_en 1
}

# The flow views are scalars, taken at the clock port's input slew. That
# slew is the middle of what the top's trunk gives the tile pins when the
# top reads these views (run P16: 34.9 to 45.4 ps at SS, 30.5 to 41.4 at
# TT, 28.6 to 39.8 at FF). write_timing_model ignores the derates, and its
# views from the flow constraints read hold at the inputs about 16 ps more
# kindly than the tile and carry each input's 10 fF load in the pin. The
# top's repair margins allow for that.
set suffix [string tolower $corner]
if {$mode eq "flow"} {
  set_input_transition [dict get {SS 40.0 TT 36.0 FF 34.0} $corner] [get_ports clk]
  write_timing_model -library_name vcvt_tile_${suffix} -cell_name vcvt_tile \
    $build_dir/vcvt_tile_$suffix.lib.tmp
  file rename -force $build_dir/vcvt_tile_$suffix.lib.tmp $build_dir/vcvt_tile_$suffix.lib

  utl::teeStringBegin
  report_clock_latency -digits 1
  set text [utl::teeStringEnd]
  regexp -line {^\s*(\S+)\s+(\S+) latency$} $text -> early late
  puts "abstract: clock latency at $corner $early to $late ps"
}

# The func and shift views carry tables measured by STA of this session
# (model.tcl). The clock index covers the 38.1 to 48.8 ps that the top's
# trunk gave the tile pins at SS in run P27, and the data index ends at
# the kit's 320 ps limit. Output transitions bend between octave points of
# load, so the load index is halved above 11.52 fF. It ends at 23.04 fF,
# because OpenSTA's delay of the output drivers steps near 42.5 fF by up
# to 1.6 ps (4.9 ps in transition), which no table can follow, and the
# pins' max_capacitance makes the top buffer heavier loads.
if {$mode ne "flow"} {
  source flow/common/model.tcl
  set name vcvt_tile_${mode}_$suffix
  model_write $build_dir/$name.lib $name vcvt_tile [dict create \
    clocks      [dict create clk [delete_from_list [all_inputs] [get_ports clk]]] \
    clock_slews {20 40 60 80} \
    data_slews  {5 10 20 40 80 160 320} \
    loads       {1.44 2.16 2.88 4.32 5.76 8.64 11.52 14.4 17.28 20.16 23.04} \
    corner      $corner \
    spef        $build_dir/final.spef]
}

if {$corner eq "SS" && $mode eq "flow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/vcvt_tile.lef.tmp
  file rename -force $build_dir/vcvt_tile.lef.tmp $build_dir/vcvt_tile.lef
}
