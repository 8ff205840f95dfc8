# =============================================================================
# clock.tcl
# Top-level clock tree, macro trunks and timing repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source flow/vcvt/clock_tree.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open place {SS FF}
source flow/vcvt/layer_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The builder would put the tiles and the staging SRAMs on one macro tree,
# delay the registers behind the tiles' whole insertion delay, and clock the
# SRAMs far from the registers around them. Their clock pins are taken off
# here, the register tree is built alone, and each kind of macro gets a
# trunk of its own from the clock port.
set tile_members {}
set sram_members {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "vcvt_tile"} {
    set pins [list [$inst findITerm clk]]
  } elseif {$master eq $sram} {
    set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  } else {
    continue
  }
  foreach iterm $pins {
    if {[[$iterm getNet] getName] ne "clk"} {
      utl::error FLW 60 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    $iterm disconnect
  }
  set box [[lindex $pins 0] getBBox]
  set member [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pins]
  if {$master eq "vcvt_tile"} {
    lappend tile_members $member
  } else {
    lappend sram_members $member
  }
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
set clock_buffers [lmap size {BUFx4 BUFx8 BUFx12f} {kit_cell $size LVT}]
# In run P6 the leaves and the nets into the column gates were routed
# mostly on M2 and M3, not on the M5 that the tree was built for, and 50
# clock pins broke the 60 ps slew limit at TT (131.6 ps on a leaf of 19
# registers). The tree is now built for M3 wires, with leaf clusters of at
# most 12 sinks within 30 um.
set_wire_rc -clock -layer M3
clock_tree_synthesis -root_buf [kit_cell BUFx12f LVT] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load
flow_report $build_dir/cts.tree.rpt {
  report_cts
}

# Tree buffers out of the tile row
# The builder places its upper levels near the registers' centroid, which
# is in the tile row, so they land in the channels between tiles. Over the
# tiles only M7 is left and it runs north to south, so every net between
# two channels is routed up into a band, across and back down. In run P31
# such nets carried 2.5 times their estimated capacitance on the global
# routes, and the gate groups behind them came out up to 157 ps later than
# on placement, against 18 ps for the ungated registers. Each tree buffer
# in the tile row is therefore moved straight to the nearer band, where
# its nets run as estimated, and legalized there with the rest.
set row_bottom 1e9
set row_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vcvt_tile"} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set row_height [lindex [site_size $site] 1]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] <= $row_bottom || $y >= $row_top} {
    continue
  }
  if {$y - $row_bottom < $row_top - $y} {
    set y [expr {$row_bottom - round(2 * $row_height * $dbu)}]
  } else {
    set y [expr {$row_top + round($row_height * $dbu)}]
  }
  $inst setLocation $x $y
  incr moved_buffers
}
detailed_placement
puts "clock: $moved_buffers tree buffers moved out of the tile row"

# Leaf nets that span a wide cluster are buffered, since their routed wires
# gave slews near 150 ps at SS.
repair_clock_nets

# The builder's own delay buffers (delaybuf_*) keep its BUFx12f, since its
# latency balance rests on them. Made BUFx2 in a first try of the small
# delay cells, its chain of seven ahead of the register tree's root, 11 to
# 15 um apart, made the ungated registers 43 ps later at SS, and every
# gate group then took two or three more delay buffers to follow them.

# -----------------------------------------------------------------------------
# Wide and far leaves
# -----------------------------------------------------------------------------
# Reasons with center_leaves, split_wide_leaves and hang_far_leaves in
# clock_tree.tcl. The far leaves take the place of the copy trunks of runs
# P6 and P7, which ran from the clock port across the die to one or two
# registers each, behind 17 to 28 delay buffers, and came out up to 130 ps
# off after routing.
set moved [center_leaves 10.0]
set split [split_wide_leaves 35.0]
puts "clock: $moved leaves moved onto their registers, $split wide leaves split"
hang_far_leaves clkbuf_regs_0_clk 45.0

# -----------------------------------------------------------------------------
# Macro trunks
# -----------------------------------------------------------------------------
# Each trunk is a binary tree of strong buffers: one over the middle of its
# macros, one over each half, down to one over each pair, so every pin sees
# the same depth and about the same wire. The tiles' pins sit in a row on
# their north edges, and the SRAMs' on their pin edges, west for the even
# lanes and east for the mirrored odd lanes.
proc clock_trunk {name members offset input_net} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  set count [llength $members]
  set net [clock_buffer $name [expr {$x / $count + [lindex $offset 0]}] \
    [expr {$y / $count + [lindex $offset 1]}] $input_net]
  if {$count <= 2} {
    foreach member $members {
      foreach iterm [lindex $member 2] {
        $iterm connect $net
      }
    }
    return
  }
  set members [lsort -integer -index 0 $members]
  set half [expr {$count / 2}]
  clock_trunk ${name}_0 [lrange $members 0 [expr {$half - 1}]] $offset $net
  clock_trunk ${name}_1 [lrange $members $half end] $offset $net
}

# The tile trunk's root is the spine of the whole tree: the SRAM trunk and
# the register tree hang on its output, so that every path between them
# shares the clock port, the root and its wire. In run P14 they hung on the
# clock port each, and OCV on their separate trunks and delay chains cost
# hold on every path between the registers and the macros.
set clock_port_net [[$block findBTerm clk] getNet]
clock_trunk tile_clock  $tile_members [list 0 [expr {3 * $dbu}]] $clock_port_net
set spine_net [[[$block findInst tile_clock] findITerm Y] getNet]
clock_trunk sram_clock  $sram_members [list [expr {-3 * $dbu}] 0] $spine_net
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "tile_clock"} {
    $iterm disconnect
    $iterm connect $spine_net
  }
}

# Trunk branches longer than 45 um get repeaters, and the clock port a
# strong buffer of its own that drives every root (reasons in
# clock_tree.tcl). In run P6 the port's net alone took 125 ps at SS behind
# the kit's port driver on the global routes.
set repeaters 0
foreach net [lsort [lmap net [$block getNets] {$net getName}]] {
  if {[regexp {^((tile|sram)_clock\S*)_net$} $net -> stem]} {
    incr repeaters [repeat_long_loads [$block findNet $net] 45.0 ${stem}_repeat]
  }
}
set clock_port_net [buffer_clock_port clk clock_root]
puts "clock: $repeaters trunk repeaters, clock port buffered"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Trunk delays
# -----------------------------------------------------------------------------
# Each trunk is delayed by buffers in series ahead of its root, until
# its macros see the clock where the top's registers do. The tile's registers
# follow its pin by the mean insertion delay in its SS timing model. The
# SRAMs are aimed a little ahead of the registers, which leaves hold on their
# inputs and setup on their read data, whose clock-to-output is long.
proc member_pins {members} {
  set pins {}
  foreach member $members {
    foreach iterm [lindex $member 2] {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set far_groups [far_leaf_pins]
set registers [register_clock_pins clk [concat {*}[dict values $far_groups]]]
set tile_pins [member_pins $tile_members]
set tile_insertion [tile_insertion_delay $tile_build/vcvt_tile_func_ss.lib $tile_pins]

# Where the tile trunk is too slow for the register tree, the register tree
# is delayed instead, by buffers between the clock port and the builder's
# roots. Each new one goes in at the spine, so the first one keeps the
# roots and is sized for them.
set roots {}
foreach iterm [$spine_net getITerms] {
  if {![$iterm isOutputSignal] && ![feeds_macro [$iterm getInst] vcvt_tile] &&
      ![feeds_macro [$iterm getInst] $sram]} {
    lappend roots $iterm
  }
}
lassign [[$block findInst tile_clock] getLocation] spine_x spine_y
set root_delays 0
set head $roots
while {1} {
  set register_mean [mean_arrival $registers]
  set late [expr {[mean_arrival $tile_pins] + $tile_insertion - $register_mean}]
  if {$late < 8.0 || $root_delays >= 24} {
    break
  }
  incr root_delays
  set name register_clock_delay_$root_delays
  set input [[lindex $head 0] getNet]
  lassign [chain_site $spine_x [expr {$spine_y - 2 * $dbu}] $root_delays] x y
  set output [clock_buffer $name $x $y $input [delay_buffer_size $head $x $y]]
  foreach iterm $head {
    $iterm disconnect
    $iterm connect $output
  }
  set head [list [[$block findInst $name] findITerm A]]
  estimate_parasitics -placement
}
puts [format "clock: registers at %.1f ps after %d delay buffers, tile insertion %.1f ps" \
  $register_mean $root_delays $tile_insertion]
delay_tile_trunk tile_trunk_delay $tile_pins [expr {$register_mean - $tile_insertion}] placement

# The groups under the clock gates are then brought within 30 ps of the
# latest, the SRAM trunk aimed at that window, and each far leaf at the
# mean of the other registers under no gate.
set latest [balance_groups $registers $tile_pins $tile_insertion 30.0 placement gate_clock_delay]
set aim [expr {$latest - 22.0}]
balance_trunk sram_clock sram_clock_delay [member_pins $sram_members] [expr {$aim - $sram_lead}] placement
set free_mean [mean_arrival [dict get [gate_groups $registers] free]]
dict for {anchor pins} $far_groups {
  balance_trunk $anchor ${anchor}_delay $pins $free_mean placement
}

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
detailed_placement
# The estimate is also written out, so that scripts/top_table.sh can read
# each endpoint's hold slack before any repair.
estimate_parasitics -placement -spef_file $build_dir/cts_tree.est.spef
top_report_corners cts_tree
flow_save cts_tree
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "cts_tree"} {
  exit
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Hold is repaired on the global routes alone. On placement estimates
# run P14 read hold at FF about 60 ps worse than its global routes did,
# and this stage put in 3,776 of its 5,876 hold buffers.
repair_timing -setup -setup_margin 5 -repair_tns 100
global_connect

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
top_report_corners cts
flow_report $build_dir/cts.area.rpt {
  report_design_area
  report_cell_usage -verbose
}
flow_save cts
