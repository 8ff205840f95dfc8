# =============================================================================
# floorplan.tcl
# Lane tile outline, rows, pins and taps
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/vcvt/plan.tcl
source flow/vcvt_tile/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
suppress_message PPL 70

flow_open scan SS

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the scan netlist at the starting utilization. The tile's
# height follows from its width because the top's die is twice as wide as
# tall: lanes * w + (lanes + 1) * channel = aspect * (north + h + south).
# With h = slope * w + offset, the core (w - 2 m) (h - 2 m) = area is a
# quadratic in w.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $utilization}]

set slope  [expr {$plan_lanes / $plan_aspect}]
set offset [expr {($plan_lanes + 1) * $plan_channel / $plan_aspect - $plan_north_band - $plan_south_band}]
set margins [expr {2 * $core_margin}]
set linear  [expr {$offset - $margins - $margins * $slope}]
set constant [expr {-$margins * ($offset - $margins) - $core_area}]
set die_width [expr {(-$linear + sqrt($linear * $linear - 4 * $slope * $constant)) / (2 * $slope)}]

lassign [site_size $site] site_width row_height
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil(($slope * $die_width + $offset) / $row_height) * $row_height}]
puts [format "floorplan: cell area %.1f um2, core %.1f um2, die %.3f x %.3f um" \
  $cell_area $core_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [kit_dir]/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Lane data runs west to east in bit order over both edges, with the beat
# control and the clock in the middle of the north edge and the result
# control with freeze in the middle of the south edge.
set data [port_names {in_data}]
set half [expr {[llength $data] / 2}]
set north [concat \
  [lrange $data 0 [expr {$half - 1}]] \
  [port_names {in_valid in_seed in_first in_last in_vec in_sub in_src_fmt in_dst_fmt}] \
  [port_names {clk rst_n}] \
  [port_names {in_zero in_stochastic in_saturate in_scale}] \
  [lrange $data $half end]]
place_pins_along $north north 0 $die_width $pin_layer_vertical

set data [port_names {out_data}]
set half [expr {[llength $data] / 2}]
set south [concat \
  [lrange $data 0 [expr {$half - 1}]] \
  [port_names {out_valid out_last out_vec out_sub out_dst_fmt freeze}] \
  [lrange $data $half end]]
place_pins_along $south south 0 $die_width $pin_layer_vertical

# Each chain starts and ends in its own quarter of the west edge.
set west [port_names {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}]
place_pins_along $west west 0 $die_height $pin_layer_horizontal

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

flow_save floorplan
