# =============================================================================
# global_route.tcl
# Top-level global routing and the gate to detailed routing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source flow/vcvt/clock_tree.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open cts {SS TT FF}
source flow/vcvt/layer_rc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Signals use M2 to M7. Over the tiles, which block M1 to M6, only M7 is
# left, between the grid's M7 straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
top_report_corners global_route_initial

# -----------------------------------------------------------------------------
# Clock balance on routed wires
# -----------------------------------------------------------------------------
# Routed, the branches under the clock gates came out at different times:
# in run P6 the groups of registers under each gate had mean arrivals from
# 410 to 490 ps at SS after extraction, each group within a few ps, and the
# tiles' registers followed at 534 to 600 ps. The gate groups are brought
# within 30 ps of the latest of them (balance_groups), and once those nets
# are routed again the trunks are aimed at the registers' mean. Delays can
# only be added. The nets are routed again from scratch after the edits,
# from a placement estimate, since the routed estimate of nets edited after
# routing left the parasitics in a state that repair refused (EST-0104).
#
# On the global routes, the estimate of a net that was edited after routing
# keeps its old wire, and the new nets carry none, so re-estimating after
# each buffer misjudged it: in a first try of run P7 five buffers on the tile
# trunk moved its pins by 17 ps on the estimate and by 92 ps once rerouted.
# Here the number of buffers follows from the delay of one delay buffer
# driving the next, and all are placed before the nets are routed again.
# A BUFx2 added to a chain of BUFx2 moved the chain's end by 18.0 to
# 18.3 ps at SS on the rerouted global routes, 19 ps with the late derate,
# and 23.7 ps where it drove a BUFx12f root. A step of 20 ps gave the SRAM
# trunk 4 buffers for 87 ps, which delivered 76. These two procedures take
# the place of the placement-stage ones of clock_tree.tcl, and serve the
# gate groups and the far leaves; the tile and SRAM trunks are delayed in
# measured rounds below.
set delay_step 19.0

proc routed_delay_count {pins target} {
  set count [expr {int(round(($target - [mean_arrival $pins]) / $::delay_step))}]
  return [expr {max(0, min($count, 24))}]
}

# One delay buffer ahead of a trunk's root, the index-th of its chain
proc trunk_delay {trunk name index} {
  lassign [chain_site {*}[$trunk getLocation] $index] x y
  set size [delay_buffer_size [list [$trunk findITerm A]] $x $y]
  set input [[$trunk findITerm A] getNet]
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect [clock_buffer $name $x $y $input $size]
}

proc balance_trunk {root prefix pins target estimate} {
  set trunk [[ord::get_db_block] findInst $root]
  set before [mean_arrival $pins]
  set count [routed_delay_count $pins $target]
  for {set index 1} {$index <= $count} {incr index} {
    trunk_delay $trunk ${prefix}_$index $index
  }
  puts [format "clock: %s pins at %.1f ps against %.1f ps, %d delay buffers" $root $before $target $count]
}

# As in clock_tree.tcl, ahead of the gate's clock pin
proc delay_gate {gate prefix pins target estimate} {
  set inst [[ord::get_db_block] findInst $gate]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set count [routed_delay_count $pins $target]
  for {set index 1} {$index <= $count} {incr index} {
    lassign [chain_site $x $y $index] site_x site_y
    set delayed [clock_buffer ${prefix}_$index $site_x $site_y [$clock_pin getNet] BUFx2]
    $clock_pin disconnect
    $clock_pin connect $delayed
  }
  return $count
}

set far_groups [far_leaf_pins]
set registers [register_clock_pins clk [concat {*}[dict values $far_groups]]]
set tile_pins [macro_clock_pins vcvt_tile clk]
set tile_insertion [tile_insertion_delay $tile_build/vcvt_tile_func_ss.lib $tile_pins]
set sram_pins [macro_clock_pins $sram {rclk wclk}]

proc reroute_clock_edits {stage} {
  global build_dir
  detailed_placement
  estimate_parasitics -placement
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route.congestion.rpt
  estimate_parasitics -global_routing
  top_report_corners $stage
}

# The gate groups and the far leaves are balanced first, and the nets
# routed again, so that the trunks are aimed at the registers' mean as the
# rerouted estimate gives it, not at a count of delay buffers.
set latest [balance_groups $registers $tile_pins $tile_insertion 30.0 global_routing gate_route1_delay]
set free_mean [mean_arrival [dict get [gate_groups $registers] free]]
dict for {anchor pins} $far_groups {
  balance_trunk $anchor ${anchor}_route1_delay $pins $free_mean global_routing
}
reroute_clock_edits global_route_balanced1

# The trunks are aimed at where the registers will be once extracted.
# Until run P20 they were aimed 22 ps below the latest gate group on the
# global routes (544.5 ps at SS in P20). On P20's global routes against its
# extracted final database, at SS with the flow's derates, the top
# registers' mean arrival fell by 24.8 ps (514.4 to 489.6 ps over 3,477
# registers; by gate group from 20.6 to 36.8 ps), the SRAM clock pins' by
# 10.3 ps and the tile clock pins' rose by 2.4 ps, so the tiles' registers
# came 35 ps after the top's and the flat clock spread at SS was 108.4 ps
# against its 100 ps limit. Each trunk's pins are aimed where, after
# those falls, the tile's registers (pin plus the model's mean insertion)
# meet the registers' mean and the SRAMs lead it by sram_routed_lead, the
# lead that P20 gave on its extracted final database (446.3 ps against
# 489.6 ps), with 452.4 ps of SRAM read setup at SS and SRAM input hold of
# +1.9 ps at FF after 247 hold buffers there.
set register_fall 24.8
set tile_fall -2.4
set sram_fall 10.3
set sram_routed_lead 43.3

# The trunks are delayed in rounds, each rerouted and measured (a global
# route of the top takes under a minute). A round adds the whole steps of
# the largest move per buffer that was seen, 24 ps, and once the gap is
# under that, one buffer if the gap exceeds half the mean move. In the
# first try of run P22, a single round of 7 buffers counted at 19 ps moved
# the SRAM pins by 149.2 ps (21.3 ps a buffer) and overshot by 25 ps. In a
# second try the SRAM pins moved by 10.8 ps a buffer over its first three
# and by 18.7 ps with its sixth, and the rounds came within 11 ps.
set delay_step_max 24.0
set trunk_step 21.3
proc gap_count {gap} {
  if {$gap >= $::delay_step_max} {
    return [expr {min(int($gap / $::delay_step_max), 24)}]
  }
  if {$gap >= $::trunk_step / 2.0} {
    return 1
  }
  return 0
}

set tile_delays 0
set sram_delays 0
set sram_root [[ord::get_db_block] findInst sram_clock]
for {set round 2} {$round <= 8} {incr round} {
  set register_mean [expr {[mean_arrival $registers] - $register_fall}]
  set tile_target [expr {$register_mean - $tile_insertion + $tile_fall}]
  set sram_target [expr {$register_mean - $sram_routed_lead + $sram_fall}]
  set tile_count [gap_count [expr {$tile_target - [mean_arrival $tile_pins]}]]
  set sram_count [gap_count [expr {$sram_target - [mean_arrival $sram_pins]}]]
  puts [format "clock: round %d, registers at %.1f ps (%.1f expected once extracted), tile pins at %.1f against %.1f, SRAM pins at %.1f against %.1f ps, adding %d and %d delay buffers" \
    $round [mean_arrival $registers] $register_mean [mean_arrival $tile_pins] $tile_target \
    [mean_arrival $sram_pins] $sram_target $tile_count $sram_count]
  if {$tile_count == 0 && $sram_count == 0} {
    break
  }
  for {set index 1} {$index <= $tile_count} {incr index} {
    tile_trunk_delay tile_route_delay [incr tile_delays]
  }
  for {set index 1} {$index <= $sram_count} {incr index} {
    incr sram_delays
    trunk_delay $sram_root sram_route_delay_$sram_delays $sram_delays
  }
  reroute_clock_edits global_route_balanced$round
}
puts [format "clock: %d tile trunk and %d SRAM trunk delay buffers; registers at %.1f ps, tile pins at %.1f ps, SRAM pins at %.1f ps on the global routes" \
  $tile_delays $sram_delays [mean_arrival $registers] [mean_arrival $tile_pins] [mean_arrival $sram_pins]]

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# The port budgets name the register nearest the mean clock arrival when the
# constraints are read (at_mean_arrival), and until run P8 they were read
# here before any wire was estimated. They are read again on the balanced
# global routes, so that repair times the ports as sign-off does (the
# reason is also given in eco.tcl).
flow_read_sdc $flow_sdc

# -----------------------------------------------------------------------------
# Tile input slews
# -----------------------------------------------------------------------------
# Tile inputs are left to repair. Their views take each check over the data
# slew up to the kit's 320 ps and carry that limit as max_transition, so
# timing repair sees what a slow edge costs inside the tile and design
# repair holds the slew. Release 1.3 buffered every tile input over 150 ps
# here, or over 60 ps with little slack, in place of that cost (250 pins
# in P27). On the same views, trial P29 with those buffers (170 pins) read
# 2.8 ps less setup slack at SS than trial P28 without them, with the
# same hold slack and hold buffers.

# Hold margins by endpoint class
# Each class is repaired to the specified 8 ps plus the fall of its hold
# slack from the global routes to extraction at FF, the 99th percentile
# over its endpoints within 60 ps (scripts/top_table.sh). Repair's own
# margin covers the top's registers, and the clock pins of the other
# classes carry the rest as hold uncertainty in place of the clock's 8 ps.
# The falls of run P14 were 9.6 ps for the top's registers and 15.6 and
# 15.7 ps for the SRAM and tile inputs. Those of run P24, on the spine
# tree, were 6.6 ps for the top's registers (10.2 at SS), 28.6 ps for the
# SRAM inputs and 30.4 ps for the tile inputs, and the SRAM inputs ended
# P24 at -0.3 ps of hold at FF after 146 ECO buffers; the SRAM and tile
# pins therefore carry 26.6 and 28.4 ps. The registers fed from input
# ports keep 24 ps in all, because flat timing counts their budgets from
# the mean arrival of both levels and read them up to 16 ps worse than the
# top's own timing in run P8.
set hold_margin 10.0
set_clock_uncertainty -hold 26.6 [macro_clock_pins $sram {rclk wclk}]
set_clock_uncertainty -hold 28.4 [macro_clock_pins vcvt_tile clk]
set port_registers [port_register_clock_pins]
set_clock_uncertainty -hold 14 $port_registers
puts "global_route: [llength $port_registers] registers fed from input ports"

# Slew is repaired with 30% in hand, because routed wires gave up to 38%
# more slew than their global routes, and in run P7 one pin repaired with
# 20% in hand came out 4% over the limit. Setup is repaired to 20 ps,
# since run P7 lost 15 ps of setup at SS from the global routes (+1.9 ps,
# repaired to 5 ps) to extraction (-13.8 ps), on staging-to-tile paths
# across the die. Hold buffers from one round lengthen wires that the next
# round repairs, so up to three rounds are run, each with incremental
# rerouting.
#
# Hold repair may use the kit's RVT delay cells, which the kit's weak-cell
# rule otherwise bars. HB4xp67 gives about 34 ps at FF against 13 ps for
# BUFx2 at 1.4 times its area, and in run P14 the top's 5,876 hold buffers,
# all BUFx2, drew 1.22 mW of its 13.32 mW at TT.
set hold_delay_cells [get_lib_cells [lmap size {1 2 3 4} {string cat */ [kit_cell HB${size}xp67 RVT]}]]
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 20 -repair_tns 100
  unset_dont_use $hold_delay_cells
  repair_timing -hold -setup_margin 20 -hold_margin $hold_margin
  set_dont_use $hold_delay_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "global_route: round %d, setup slack %.1f ps at SS, hold slack %.1f ps at FF" $round $setup $hold]
  if {$setup >= 0.0 && $hold >= 0.0} {
    break
  }
}

# Repair can leave a hold miss on a scan input whose driver also feeds
# functional paths (RSZ-0064). Each such endpoint gets a buffer of its own
# in front of the pin.
set misses [find_timing_paths -path_delay min -scenes FF -group_path_count 100 -slack_max 0.0]
if {[llength $misses] > 0} {
  global_route -start_incremental
  set count 0
  foreach path $misses {
    set pin [get_property $path endpoint]
    incr count
    insert_buffer -buffer_cell [kit_cell BUFx2 RVT] -load_pins $pin \
      -buffer_name hold_patch_$count -net_name hold_patch_net_$count
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt
  estimate_parasitics -global_routing
  puts "global_route: $count hold buffers placed at endpoint pins"
}
check_placement -verbose
# The estimate is written out, so that scripts/top_table.sh can set each
# endpoint's slack on the global routes beside its slack after extraction.
# Read back from the database alone, the global routes gave a different
# estimate (17.5 ps less setup at SS on run P14).
estimate_parasitics -global_routing -spef_file $build_dir/global_route.est.spef

# -----------------------------------------------------------------------------
# Gate to detailed routing
# -----------------------------------------------------------------------------
top_report_corners global_route
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
if {$setup < -15.0 || $hold < 0.0} {
  flow_save global_route_failed
  utl::error FLW 50 [format "setup slack %.1f ps at SS or hold slack %.1f ps at FF too far off for detailed routing" $setup $hold]
}
flow_save global_route
