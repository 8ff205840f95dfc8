# =============================================================================
# clock_tree.tcl
# Top-level clock buffers, arrivals and trunk delays
# =============================================================================

proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell BUFx12f LVT]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins of the tree, or with a trunk named those of the far
# registers on that trunk
proc register_clock_pins {clock {trunk {}}} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$trunk eq {}} {
      set wanted [expr {![string match copy_clock* $net]}]
    } else {
      set wanted [string match ${trunk}* $net]
    }
    if {([string match {SDF*} $master] || [string match {*DFF*} $master]) && $wanted} {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Strong buffers go in series ahead of the root until the pins' mean arrival
# comes within 8 ps of the target.
proc balance_trunk {root prefix pins target estimate} {
  set block [ord::get_db_block]
  set trunk [$block findInst $root]
  set delays 0
  while {1} {
    set arrival [mean_arrival $pins]
    if {$target - $arrival < 8.0 || $delays >= 24} {
      break
    }
    incr delays
    lassign [$trunk getLocation] x y
    set input [[$trunk findITerm A] getNet]
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [clock_buffer ${prefix}_$delays $x $y $input]
    estimate_parasitics -$estimate
  }
  puts [format "clock: %s pins at %.1f ps against %.1f ps, %d delay buffers" $root $arrival $target $delays]
}

proc tile_insertion_delay {model_file} {
  set model [open $model_file r]
  set text [read $model]
  close $model
  set insertion {}
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
  foreach kind {min max} {
    if {![regexp $kind$pattern $text -> value]} {
      utl::error FLW 62 "no ${kind}_clock_tree_path in $model_file"
    }
    lappend insertion $value
  }
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

proc macro_clock_pins {master names} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      foreach name $names {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}

# Register clock pins grouped by the clock gate nearest above them, walking
# back through clock buffers. Pins with no gate above them form the group
# "free". Returns a dict of group name to pins, where a gate's group is
# named after the gate instance.
proc gate_groups {pins} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 63 "no clock pin [get_full_name $pin] in the database"
    }
    set group free
    for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set group [$inst getName]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set iterm [$inst findITerm A]
    }
    dict lappend groups $group $pin
  }
  return $groups
}

# Strong buffers go in series right after a clock gate's output, ahead of
# all its loads, until the pins' mean arrival comes within 8 ps of the
# target. Returns the number of buffers.
proc delay_gate {gate prefix pins target estimate} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set output [$inst findITerm GCLK]
  lassign [$inst getLocation] x y
  set delays 0
  while {1} {
    set arrival [mean_arrival $pins]
    if {$target - $arrival < 8.0 || $delays >= 24} {
      break
    }
    incr delays
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    set delayed [clock_buffer ${prefix}_$delays $x $y $net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    estimate_parasitics -$estimate
  }
  return $delays
}
