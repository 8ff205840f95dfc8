# =============================================================================
# top_table.tcl
# Top-level hold, clock and SRAM figures at one corner
# =============================================================================

# TABLE_ODB and TABLE_SPEF name one stage of a top run, TABLE_CORNER its
# corner and TABLE_OUT the file of tab-separated rows. The top is timed as
# its flow times it, with the flow constraints and the tile views that
# flow/vcvt/setup.tcl names, and with the clock's own hold uncertainty, so
# the repair margins of the flow are left out.
source scripts/top_sta_open.tcl

set out [open $::env(TABLE_OUT) w]
proc row {args} {
  puts $::out [join $args "\t"]
}

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
# Registers are named as the database names them, whose escapes the
# timer's names lack.
proc db_name {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

set port_registers [dict create]
foreach pin [port_register_clock_pins] {
  dict set port_registers [db_name $pin] 1
}

proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return output_ports
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $::sram} {
    return sram_inputs
  }
  if {$master eq "vcvt_tile"} {
    return tile_inputs
  }
  if {[dict exists $::port_registers [db_name $pin]]} {
    return port_registers
  }
  return top_registers
}

# -----------------------------------------------------------------------------
# Hold slack of every endpoint
# -----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
foreach path $paths {
  set pin [get_property $path endpoint]
  row hold [endpoint_class $pin] [get_full_name $pin] [format %.3f [get_property $path slack]]
}

# -----------------------------------------------------------------------------
# SRAM read data and inputs
# -----------------------------------------------------------------------------
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set read_paths [find_timing_paths -path_delay max -from $sram_outputs -group_path_count 1 -endpoint_path_count 1]
if {[llength $read_paths] == 0} {
  utl::error FLW 70 "no timed path from the SRAM outputs"
}
row sram_read_setup [get_full_name [get_property [lindex $read_paths 0] endpoint]] \
  [format %.3f [get_property [lindex $read_paths 0] slack]]
set read_paths [find_timing_paths -path_delay min -from $sram_outputs -group_path_count 1 -endpoint_path_count 1]
row sram_read_hold [get_full_name [get_property [lindex $read_paths 0] endpoint]] \
  [format %.3f [get_property [lindex $read_paths 0] slack]]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set input_paths [find_timing_paths -path_delay max -to $sram_inputs -group_path_count 1 -endpoint_path_count 1]
row sram_input_setup [get_full_name [get_property [lindex $input_paths 0] endpoint]] \
  [format %.3f [get_property [lindex $input_paths 0] slack]]

# -----------------------------------------------------------------------------
# Clock arrivals and slews
# -----------------------------------------------------------------------------
# Arrivals are taken without the OCV derates, as sign-off takes them for
# port skew.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set registers [register_clock_pins clk]
set register_arrivals [lmap pin $registers {arrival $pin}]
lassign [stats $register_arrivals] mean low high
row registers [llength $registers] [format %.3f $mean] [format %.3f $low] [format %.3f $high]

foreach {kind pins} [list tile_pins [macro_clock_pins vcvt_tile clk] sram_pins [macro_clock_pins $sram {rclk wclk}]] {
  foreach pin $pins {
    row $kind [get_full_name $pin] [format %.3f [arrival $pin]] \
      [format %.3f [get_property $pin slew_max_rise]]
  }
}

# Registers on the functional port paths of clk: every register that a
# data input reaches or that reaches a data output. The test and reset
# ports reach every register while the flow constraints leave them free.
set port_cells [dict create]
set test_ports [get_ports {clk apb_clk rst_n apb_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set inputs [delete_from_list [all_inputs] $test_ports]
foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [get_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [delete_from_list [all_outputs] $test_ports] -group_path_count 1000000 -endpoint_path_count 1000000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [get_name [get_cells -of_objects $pin]] 1
  }
}
set port_arrivals {}
set farthest {}
foreach pin $registers {
  if {[dict exists $port_cells [get_name [get_cells -of_objects $pin]]]} {
    lappend port_arrivals [arrival $pin]
    lappend farthest [list [get_full_name $pin] [arrival $pin]]
  }
}
lassign [stats $port_arrivals] mean low high
set farthest [lindex [lsort -real -decreasing -index 1 [lmap item $farthest {
  list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]
}]] 0]
row port_skew [llength $port_arrivals] [format %.3f $mean] [format %.3f [lindex $farthest 1]] [lindex $farthest 0]

# -----------------------------------------------------------------------------
# Clock buffers and levels
# -----------------------------------------------------------------------------
# Levels count every buffer and gate from the clock port to a register or
# macro clock pin.
proc clock_levels {net depth} {
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set deepest [expr {max($deepest, [clock_levels [$output getNet] [expr {$depth + 1}]])}]
        }
      }
    }
  }
  return $deepest
}

set clock_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
      break
    }
  }
}
row clock_buffers $clock_buffers [clock_levels [[$block findBTerm clk] getNet] 0]

# -----------------------------------------------------------------------------
# Hold buffers by the class of the endpoints they feed
# -----------------------------------------------------------------------------
proc db_endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $::sram} {
    return sram_inputs
  }
  if {$master eq "vcvt_tile"} {
    return tile_inputs
  }
  if {[dict exists $::port_registers [$inst getName]]} {
    return port_registers
  }
  return top_registers
}

foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold|hold_patch)} [$inst getName]]} {
    continue
  }
  set classes [dict create]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      dict set classes output_ports 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        dict set classes [db_endpoint_class $iterm] 1
      }
    }
  }
  set kinds [lsort [dict keys $classes]]
  row hold_buffer [$inst getName] [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}
close $out
