# =============================================================================
# floorplan.tcl
# Top-level die, macros, pins and taps
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/checks.tcl
source flow/vcvt/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
suppress_message PPL 70

flow_open scan SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------
# Tiles and SRAMs are ordered by the lane index in their instance names.
proc lane_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master &&
        [regexp $pattern [$inst getName] -> lane]} {
      lappend found [list $lane $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set tiles [lane_instances vcvt_tile {g_tile\\?\[([0-9]+)\\?\]}]
set srams [lane_instances $sram {g_column\\?\[([0-9]+)\\?\]}]
if {[llength $tiles] != $plan_lanes || [llength $srams] != $plan_lanes} {
  utl::error FLW 40 "found [llength $tiles] tiles and [llength $srams] SRAMs for $plan_lanes lanes"
}

proc microns {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
# One row of tiles with a channel between tiles and at both ends. The die is
# twice as wide as tall, and the south band takes what the tiles and the
# north band leave.
set column_width [expr {$tile_width + $plan_channel}]
set die_width  [expr {$plan_lanes * $column_width + $plan_channel}]
set die_height [expr {$die_width / $plan_aspect}]
lassign [site_size $site] site_width row_height
set die_height [expr {round($die_height / $row_height) * $row_height}]
set tile_y [expr {$die_height - $plan_north_band - $tile_height}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, south band %.2f um" \
  $die_width $die_height $tile_width $tile_height $tile_y]
if {$tile_y < $plan_south_band - 5.0} {
  utl::error FLW 41 "south band of $tile_y um is too short for the pack crossbar"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [kit_dir]/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
set lane 0
foreach tile $tiles {
  set x [expr {$plan_channel + $lane * $column_width}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
  incr lane
}

# -----------------------------------------------------------------------------
# Channel blockages
# -----------------------------------------------------------------------------
# The channels between tiles carry only buffers and routing. Soft blockages
# over them keep the global placer's logic out, while the legalizer may
# still put repair buffers there.
set tile_boxes [lsort -integer -index 0 [lmap tile $tiles {
  set box [$tile getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
for {set lane 1} {$lane < [llength $tile_boxes]} {incr lane} {
  lassign [lindex $tile_boxes [expr {$lane - 1}]] - - west_edge -
  lassign [lindex $tile_boxes $lane] east_edge bottom - top
  set blockage [odb::dbBlockage_create $block $west_edge $bottom $east_edge $top]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# Staging SRAMs
# -----------------------------------------------------------------------------
# Every pin of the SRAM is on its west edge in R0. Each SRAM stands at one
# side of its column with that edge facing the column's logic, and pairs of
# SRAMs stand back to back across a column boundary: even lanes at the east
# side in R0, odd lanes at the west side mirrored.
set sram_y [expr {$die_height - $sram_north_gap - $sram_height}]
set lane 0
foreach sram $srams {
  set column_west [expr {$plan_channel / 2 + $lane * $column_width}]
  if {$lane % 2 == 0} {
    set x [expr {$column_west + $column_width - $macro_halo - $sram_width}]
    set orientation R0
  } else {
    set x [expr {$column_west + $macro_halo}]
    set orientation MY
  }
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $sram $halo $halo $halo $halo
  incr lane
}
check_macros

# -----------------------------------------------------------------------------
# Tile reset copies
# -----------------------------------------------------------------------------
# Each tile's reset comes from its own copy register, which must stand next
# to the tile's rst_n pin to meet that input's budget. A register that
# reaches several tiles is no copy and is left to the placer.
proc driving_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[driving_registers $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set copies {}
set lane 0
foreach tile $tiles {
  set pin [$tile findITerm rst_n]
  foreach register [driving_registers $pin 8] {
    dict lappend copies $register $lane
  }
  dict set pins $lane $pin
  incr lane
}
# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Load data for SRAM j enters above it, and write-port data for tile i
# leaves below it. Issue, clock and reset sit at the middle of the north
# edge, the write-port control in the middle channel of the south edge,
# APB along the north band's part of the west edge and scan below it.
proc x_span {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box xMax]]]
}
set lane 0
foreach sram $srams {
  set bits [lrange [port_names ld_data] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  place_pins_along $bits north {*}[x_span $sram] $pin_layer_vertical
  incr lane
}

set centre [expr {$die_width / 2}]
set north [port_names {ld_valid ld_ready op_valid op_ready op_word clk rst_n}]
place_pins_along $north north [expr {$centre - 12.0}] [expr {$centre + 12.0}] $pin_layer_vertical

set lane 0
foreach tile $tiles {
  set bits [lrange [port_names wp_data] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  place_pins_along $bits south {*}[x_span $tile] $pin_layer_vertical
  incr lane
}
set south [port_names {wp_valid wp_ready wp_tag wp_index}]
set middle_channel [expr {$plan_channel + ($plan_lanes / 2) * $column_width}]
place_pins_along $south south [expr {$middle_channel - $plan_channel + 1.0}] \
  [expr {$middle_channel - 1.0}] $pin_layer_vertical

set apb [port_names {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}]
place_pins_along $apb west [expr {$die_height - $plan_north_band}] $die_height $pin_layer_horizontal
set scan [port_names {scan_en scan_mode scan_in scan_out}]
place_pins_along $scan west 0 [expr {$die_height - $plan_north_band}] $pin_layer_horizontal

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------
# Rows stop at the halo around every macro, so no cell is placed there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Reset copy placement
# -----------------------------------------------------------------------------
# Each copy is fixed on the first free sites of the lowest row above its
# tile's rst_n pin. A placement region would not serve, because the global
# placer counts the channel blockages against every region's free area and
# diverges (GPL-0304).
proc overlaps_placed {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set near [$other getBBox]
    if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] &&
        [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      return 1
    }
  }
  return 0
}

dict for {register lanes} $copies {
  if {[llength $lanes] > 1} {
    utl::warn FLW 42 "[$register getName] drives the reset of tiles $lanes, so it is not placed as a copy"
    continue
  }
  set lane [lindex $lanes 0]
  set box [[dict get $pins $lane] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set floor [[[lindex $tiles $lane] getBBox] yMax]
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] < $floor || [$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} continue
    if {$row eq "" || [$row_box yMin] < [[$row getBBox] yMin]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 43 "no row above the rst_n pin of tile $lane"
  }
  set row_box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + ($pin_x - [$row_box xMin]) / $step * $step}]
  $register setOrient [$row getOrient]
  $register setLocation $x [$row_box yMin]
  while {[overlaps_placed $register]} {
    set x [expr {$x + $step}]
    $register setLocation $x [$row_box yMin]
  }
  $register setPlacementStatus FIRM
  puts [format "floorplan: reset copy %s at %.3f %.3f um" [$register getName] [microns $x] [microns [$row_box yMin]]]
}

flow_save floorplan
