# =============================================================================
# place.tcl
# Top-level placement and design repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/stitch.tcl
source flow/vcvt/scan_order.tcl
source flow/vcvt/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open pdn SS
source flow/vcvt/layer_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Synthesis buffers go, so that placement and repair buffer on real wires.
# A fanout limit makes repair build trees for the scan enable and the
# stage enables, where slew repair alone strings buffers in a chain. The
# port buffers are BUFx4, because in run P5 the default BUFx2 on the load
# and op inputs drove routed wires up to 440 ps of slew at SS.
remove_buffers
buffer_ports -buffer_cell [kit_cell BUFx4 LVT]
set_max_fanout $max_fanout [current_design]
global_connect

global_placement -timing_driven -density $place_density
scan_stitch_chains {clk {32 6} apb_clk {38 1}} {rst_n apb_rst_n} [kit_cell BUFx2 LVT] $build_dir/scan_chains.rpt

# The chains are stitched after buffer_ports, so a scan_in port that feeds
# the first flip-flop of a chain had no buffer unless repair placed one
# (scan_in[37] in run P6). Each such port gets a port buffer like the
# others, placed inside the core beside its pin. Ports that feed a tile's
# chain already reach it through a port buffer.
proc buffer_scan_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    incr count
    set name scan_in_buffer_[stitch_port_index [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [stitch_centre $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "place: $count scan_in ports buffered"
}
buffer_scan_inputs [kit_cell BUFx4 LVT]
global_connect
estimate_parasitics -placement

check_constraints
check_macros
check_supply_pins
flow_report_timing global_place
flow_save global_place
if {$::env(STOP_AFTER) eq "global_place"} {
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_tie_fanout -separation 1.0 [get_lib_pins [kit_cell TIELOx1 LVT]/L]
repair_tie_fanout -separation 1.0 [get_lib_pins [kit_cell TIEHIx1 LVT]/H]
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
flow_report_timing place
flow_report $build_dir/place.area.rpt {
  report_design_area
  report_cell_usage -verbose
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
flow_save place
write_def $build_dir/place.def
