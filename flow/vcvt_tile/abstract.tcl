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

# The model's checks and clock-to-output arcs are scalars, taken at the
# clock port's input slew, which was an ideal edge here before. The slew is
# now the one the top's trunk gave the tile pins in run P6 (65 to 90 ps at
# SS, 52 to 76 at TT, 45 to 71 at FF). At FF this lengthened the hold check
# of in_src_fmt[1] from 68.7 to 72.2 ps. STA of the same session finds
# 88.5 ps for that check (clock latency 118.3 ps, hold 4.2 ps, data 34.0 ps
# from the pin), so the model still reads hold at the tile's inputs about
# 16 ps more kindly than the tile itself, and its input pins carry about
# 10 fF more than their loads. Neither follows the constraints read here
# (a set_load of 0 and an input transition in place of the driving cell
# left both unchanged). The top allows for the difference in its repair.
set clock_slew [dict get {SS 70.0 TT 55.0 FF 48.0} $corner]
set_input_transition $clock_slew [get_ports clk]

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
