# =============================================================================
# clock_pins.tcl
# Clock buffers at register clock pins of the routed top, for the ECO stage
# =============================================================================
# Uses register_clock_pins and mean_arrival of clock_tree.tcl.

# Clock pins of the registers of clk on a port path: those whose D pin an
# input port reaches and those that start a path to an output port. The
# scan ports are left out, since sign-off's func mode holds scan_en.
proc port_clock_pins {} {
  set names [dict create]
  set inputs [get_ports -quiet [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]]
  set outputs [get_ports -quiet [lsearch -all -inline -not [lmap port [all_outputs] {get_full_name $port}] scan_*]]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] in {D CLK} &&
        ([string match {SDF*} $master] || [string match {*DFF*} $master])} {
      dict set names [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $names {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK" &&
          [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Slew at a pin in one scene, the larger of its edges, in ps
proc clock_pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $scene]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 3],
                    [$vertex slew_scenes_string fall $scenes max 0 3])}]
}

# Sign-off holds the slew at every register clock pin to 60 ps at TT, and
# every register of clk on a port path to within 5% of the period
# (46.9 ps) of those registers' mean clock arrival at each corner. A
# BUFx2 placed at a register clock pin drives that pin alone: it gives the
# pin a sharp edge and adds its own delay. A pin whose slew at TT lies
# above slew_guard gets one, and a port register clocked more than
# skew_guard before the mean gets them in series until it lies inside,
# four at most. A port register clocked late cannot be mended so and is
# reported. Arrivals are taken at SS, the widest corner, as the latest
# over the session's scenes. Returns the number of buffers.
proc buffer_clock_pins {slew_guard skew_guard prefix} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set count 0
  set buffer {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell [kit_cell BUFx2 LVT] -load_pins $pin \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  }
  set registers [register_clock_pins clk]
  set ports [port_clock_pins]
  set mean [mean_arrival $ports]
  puts [format "clock pins: %d register clock pins of clk, %d of them on port paths, mean arrival %.1f ps" \
    [llength $registers] [llength $ports] $mean]
  foreach pin $registers {
    set slew [clock_pin_slew $pin TT]
    if {$slew > $slew_guard} {
      eval $buffer
      puts [format "clock pins: buffer at %s, slew %.1f ps at TT before, %.1f after" \
        [get_full_name $pin] $slew [clock_pin_slew $pin TT]]
    }
  }
  foreach pin $ports {
    set before [expr {[get_property $pin arrival_max_rise] - $mean}]
    set offset $before
    for {set step 1} {$step <= 4 && $offset < -$skew_guard} {incr step} {
      eval $buffer
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    if {$offset != $before} {
      puts [format "clock pins: port register %s clocked %.1f ps from the mean before, %.1f after" \
        [get_full_name $pin] $before $offset]
    } elseif {$offset > $skew_guard} {
      puts [format "clock pins: port register %s clocked %.1f ps after the mean, left as it is" \
        [get_full_name $pin] $offset]
    }
  }
  puts "clock pins: $count clock buffers"
  return $count
}

# Clock arrivals of clk from a flat clock report of scripts/flat_timing.tcl,
# as a dict of pin name to the mean of its early and late arrival
proc flat_clock_arrivals {report} {
  set arrivals [dict create]
  set handle [open $report r]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} {
      close $handle
      utl::error FLW 71 "unparsed line in $report: $line"
    }
    lassign $line clock part early late arrival pin
    if {$clock eq "clk"} {
      dict set arrivals $pin $arrival
    }
  }
  close $handle
  if {[dict size $arrivals] == 0} {
    utl::error FLW 72 "no clock arrivals of clk in $report"
  }
  return $arrivals
}

# The SRAMs lead the registers, so their clock pins are the earliest of both
# levels, and in run P34 they lay 103.6 ps before the latest tile register
# flat at SS, against the 100 ps limit. While the earliest SRAM pin lies
# more than spread_guard before the latest pin, a BUFx2 goes in series
# ahead of the SRAM trunk's root, four at most. A buffer at each SRAM's pins
# instead (run P35) unloaded the trunk's pair buffers, which then ran faster
# than the new buffers' delay, and the spread grew to 107.0 ps. The session
# times the top alone, so the move of the flat arrivals is taken as the
# move of the late arrival at SS, scaled by the pin's flat arrival over its
# late one. Returns the number of buffers.
proc delay_sram_clocks {report spread_guard prefix} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set arrivals [flat_clock_arrivals $report]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set target [expr {$latest - $spread_guard}]
  set pins {}
  set flat {}
  foreach inst [get_cells -quiet -hierarchical *u_macro] {
    foreach name {rclk wclk} {
      set pin [get_pins [get_full_name $inst]/$name]
      if {![dict exists $arrivals [get_full_name $pin]]} {
        utl::error FLW 73 "no flat clock arrival at [get_full_name $pin] in $report"
      }
      lappend pins $pin
      lappend flat [dict get $arrivals [get_full_name $pin]]
    }
  }
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set earliest [tcl::mathfunc::min {*}$flat]
  puts [format "SRAM clocks: latest flat clk arrival %.1f ps at SS, earliest SRAM pin %.1f ps, aimed at %.1f ps or later" \
    $latest $earliest $target]
  set root [get_cells sram_clock]
  lassign [[sta::sta_to_db_inst $root] getLocation] x y
  set count 0
  while {$count < 4 && $earliest < $target} {
    incr count
    insert_buffer -buffer_cell [kit_cell BUFx2 LVT] -load_pins [get_pins sram_clock/A] \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    [sta::sta_to_db_net [get_nets -of_objects [get_pins sram_clock/A]]] setSigType CLOCK
    set earliest 1e30
    foreach pin $pins before $flat before_late $late {
      set moved [expr {[get_property $pin arrival_max_rise] - $before_late}]
      set earliest [expr {min($earliest, $before + $moved * $before / $before_late)}]
    }
    puts [format "SRAM clocks: %d buffers ahead of the SRAM trunk, earliest SRAM pin about %.1f ps flat" $count $earliest]
  }
  return $count
}
