# =============================================================================
# clock_tree.tcl
# Top-level clock buffers, arrivals and trunk delays
# =============================================================================

proc clock_buffer {name x y input_net {size BUFx12f}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell $size LVT]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Location of the index-th buffer of a delay chain that starts at x y: the
# buffers stand side by side to the west, so that legalization keeps each
# link short. Stacked at one point, as before run P7, they were spread
# over several rows, and a chain of 11 came out about 150 ps slower after
# routing than its estimate. The first site is a BUFx12f wide, since a
# chain's load driver stands there, and the rest a BUFx2 wide.
proc chain_site {x y index} {
  set strong [[[ord::get_db] findMaster [kit_cell BUFx12f LVT]] getWidth]
  set small [[[ord::get_db] findMaster [kit_cell BUFx2 LVT]] getWidth]
  return [list [expr {$x - $strong - ($index - 1) * $small}] $y]
}

# A delay buffer at x y whose only load is one buffer input within 20 um,
# the next buffer of its chain or the root of a branch, is a BUFx2. On the
# global routes of run P20 such a link took 19 to 25 ps at SS against
# 17 ps for a BUFx12f, and the BUFx2 takes about a sixth of the internal
# energy per ps of delay (0.030 against 0.18 fJ/ps at TT) and a quarter
# of the input capacitance. Every other delay buffer drives registers,
# gates or a long branch and stays a BUFx12f. The HB delay cells take less
# energy still, but driving a BUFx12f input they give 52 ps of slew at TT
# against the 60 ps clock limit, and 81 ps at SS.
proc delay_buffer_size {loads x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength $loads] != 1} {
    return BUFx12f
  }
  set load [[lindex $loads 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]]} {
    return BUFx12f
  }
  lassign [box_center [$load getBBox]] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu} {
    return BUFx12f
  }
  return BUFx2
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins of the clock, leaving out those named in except
proc register_clock_pins {clock {except {}}} {
  set skip [dict create]
  foreach pin $except {
    dict set skip [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {([string match {SDF*} $master] || [string match {*DFF*} $master]) &&
        ![dict exists $skip [get_full_name $pin]]} {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match *DFF* $master]}]
}

# Register clock pins below a clock buffer, through any buffers
proc sink_register_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[is_register $load]} {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# A clock buffer whose loads are all register clock pins
proc leaf_loads {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

# Leaf buffers that stand more than limit um from the centroid of their
# registers move onto it. In run P8 the builder had left three leaves under
# the staging gates 40 to 75 um from their 9 to 19 registers, and their
# routed wires gave 83 to 125 ps of clock slew at TT against 60 ps (42
# pins). Returns the number moved.
proc center_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [leaf_loads $inst]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [centroid [lmap iterm $loads {box_center [[$iterm getInst] getBBox]}]] x y
    lassign [box_center [$inst getBBox]] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $limit * $dbu} {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr count
    }
  }
  return $count
}

# Leaves whose registers span more than limit um (width plus height) are
# split in two along the longer side: the buffer moves to the centroid of
# one half and a copy of it, fed from the same net, drives the other, so
# that no leaf wire spans a wide group (17 leaves in run P8). The slew at
# TT of run P7 came from leaf buffers far from their registers, which
# center_leaves moves. Returns the number of copies.
proc split_wide_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [leaf_loads $inst]] >= 2} {
      lappend leaves $inst
    }
  }
  set count 0
  foreach inst $leaves {
    set loads {}
    foreach iterm [leaf_loads $inst] {
      lassign [box_center [[$iterm getInst] getBBox]] x y
      lappend loads [list $x $y $iterm]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit * $dbu} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set parts [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    lassign [centroid [lindex $parts 0]] x y
    $inst setLocation $x $y
    incr count
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    lassign [centroid [lindex $parts 1]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block [$inst getName]_split_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach load [lindex $parts 1] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $count
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Strong buffers in series from the driver of net to one of its loads, on
# the path that runs first along y and then along x, at most limit um apart.
# From the register tree's root, which stands in a channel between two
# tiles, that path keeps to the channel and then to the band of the load.
proc repeat_path {net iterm limit prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [box_center [[[net_driver $net] getInst] getBBox]] x0 y0
  lassign [box_center [[$iterm getInst] getBBox]] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set repeaters [expr {int($length / ($limit * $dbu))}]
  set input $net
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {$length * $step / ($repeaters + 1.0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set input [clock_buffer ${prefix}_$step [expr {int($x)}] [expr {int($y)}] $input]
  }
  $iterm disconnect
  $iterm connect $input
  return $repeaters
}

# Leaves of the ungated register tree that lie more than limit um from their
# driver are hung on the output of the tree's root (root), each behind
# repeaters on the path from the root and an anchor buffer, far_clock_N,
# beside the leaf, ahead of which delays are added later. In run P7 the
# tree reached the reset, column_valid and ready copies beside the tiles
# from buffers in the middle of the die over 50 to 140 um of wire on M2 and
# M3, and they were clocked 50 to 100 ps after the other registers. The
# anchor stays a BUFx12f although it drives one leaf, because the far
# leaves reach the other registers' mean with little or no delay in hand.
# Returns the anchors' names.
proc hang_far_leaves {root limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set source [[[$block findInst $root] findITerm Y] getNet]
  set far {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [leaf_loads $inst]] == 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {![ungated_clock_net $input]} {
      continue
    }
    set driver [net_driver $input]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [box_center [$inst getBBox]] x y
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit * $dbu} {
      lappend far $inst
    }
  }
  set anchors {}
  set repeaters 0
  foreach inst $far {
    set index [expr {[llength $anchors] + 1}]
    set anchor far_clock_$index
    lassign [chain_site {*}[$inst getLocation] 1] x y
    set net [clock_buffer $anchor $x $y $source]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    incr repeaters [repeat_path $source [[$block findInst $anchor] findITerm A] $limit ${anchor}_repeat]
    lappend anchors $anchor
  }
  puts "clock: [llength $anchors] far leaves hung on $root with $repeaters repeaters"
  return $anchors
}

# Pins of the far leaves, by anchor
proc far_leaf_pins {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^far_clock_[0-9]+$} [$inst getName]]} {
      dict set groups [$inst getName] [sink_register_pins $inst]
    }
  }
  return $groups
}

proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Delay buffers go in series ahead of the root until the pins' mean arrival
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
    lassign [chain_site {*}[$trunk getLocation] $delays] x y
    set size [delay_buffer_size [list [$trunk findITerm A]] $x $y]
    set input [[$trunk findITerm A] getNet]
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [clock_buffer ${prefix}_$delays $x $y $input $size]
    estimate_parasitics -$estimate
  }
  puts [format "clock: %s pins at %.1f ps against %.1f ps, %d delay buffers" $root $arrival $target $delays]
}

# Mean insertion delay of the tiles at SS: for each tile the mean of its
# view's earliest and latest rising clock tree paths, each read at the
# slew of its own analysis at that tile's clk pin. The tables are
# extrapolated past their index as STA reads them, with a warning, and a
# view without tables over the clock slew stops the stage.
proc tile_insertion_delay {model_file pins} {
  set model [open $model_file r]
  set text [read $model]
  close $model
  set tables {}
  foreach kind {min max} {
    set pattern [string map [list @KIND@ $kind] {@KIND@_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index values]} {
      utl::error FLW 62 "no ${kind}_clock_tree_path table over the clock slew in $model_file"
    }
    set index [lmap value [split $index ,] {string trim $value}]
    set values [lmap value [split $values ,] {string trim $value}]
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
      utl::error FLW 62 "${kind}_clock_tree_path in $model_file has [llength $index] indices and [llength $values] values"
    }
    dict set tables $kind [list $index $values]
  }
  if {![llength $pins]} {
    utl::error FLW 64 "no tile clock pins for the insertion delay"
  }

  set scene [list [sta::find_scene SS]]
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach kind {min max} {
      lassign [dict get $tables $kind] index values
      set slew [$vertex slew_scenes_string rise $scene $kind 0 4]
      if {![string is double -strict $slew]} {
        utl::error FLW 64 "no $kind slew at [get_full_name $pin] at SS"
      }
      if {$slew < [lindex $index 0] || $slew > [lindex $index end]} {
        utl::warn FLW 65 "[get_full_name $pin] sees $slew ps, outside the view's clock index [lindex $index 0] to [lindex $index end] ps"
      }
      set segment 1
      while {$segment < [llength $index] - 1 && [lindex $index $segment] < $slew} {
        incr segment
      }
      set low [lindex $index [expr {$segment - 1}]]
      set high [lindex $index $segment]
      set first [lindex $values [expr {$segment - 1}]]
      set second [lindex $values $segment]
      set total [expr {$total + ($first + ($second - $first) * ($slew - $low) / ($high - $low)) / 2.0}]
    }
  }
  return [expr {$total / [llength $pins]}]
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

# Delay buffers go in series ahead of a clock gate's clock pin, until the
# pins' mean arrival comes within 8 ps of the target. Each new one goes in
# next to the pin. Placed after the gate's output, as until run P32, they
# left the gate's clock pin up to 300 ps ahead of the registers' mean, and
# the gating check of ld_valid into the staging load gates, whose budget
# counts from that mean, failed by up to 65 ps on the global routes.
# Ahead of the pin they delay the check with the registers, and the
# enable's hold still has the gate's own branch in hand. Returns the
# number of buffers.
proc delay_gate {gate prefix pins target estimate} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set delays 0
  while {1} {
    set arrival [mean_arrival $pins]
    if {$target - $arrival < 8.0 || $delays >= 24} {
      break
    }
    incr delays
    lassign [chain_site $x $y $delays] site_x site_y
    set delayed [clock_buffer ${prefix}_$delays $site_x $site_y [$clock_pin getNet] BUFx2]
    $clock_pin disconnect
    $clock_pin connect $delayed
    estimate_parasitics -$estimate
  }
  return $delays
}

# A strong buffer beside a clock port takes over every load of the port's
# net, so that the kit's port driver sees one pin and the common path of
# every branch runs through one cell. Returns the buffer's output net.
proc buffer_clock_port {port name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster [kit_cell BUFx12f LVT]]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set output [clock_buffer $name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Each load of a clock net that lies more than limit um from the net's
# driver gets strong buffers in series on a straight line between them,
# about limit um apart, so that no wire of the trunk is longer. In run P6
# the 82 um branches of the tile trunk's root were routed with detours and
# gave 183 ps of slew at FF. Returns the number of buffers.
proc repeat_long_loads {net limit prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [box_center [[$driver getInst] getBBox]] x0 y0
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [box_center [[$iterm getInst] getBBox]] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set repeaters [expr {int($distance / $limit)}]
    if {$repeaters == 0} {
      continue
    }
    set input $net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      incr count
      set input [clock_buffer ${prefix}_$count [expr {int($x0 + $fraction * ($x1 - $x0))}] \
        [expr {int($y0 + $fraction * ($y1 - $y0))}] $input]
    }
    $iterm disconnect
    $iterm connect $input
  }
  return $count
}

# The register groups (gate_groups) and the tiles' registers, taken as their
# pins' mean arrival plus the mean insertion delay of the tile's SS model,
# are brought into one window below the latest of them: each group whose
# mean lies more than window ps below the latest is delayed until it lies
# within it, after its gate, or at its root for the registers under no gate.
# Returns the latest mean.
proc balance_groups {registers tile_pins tile_insertion window estimate prefix} {
  set groups [gate_groups $registers]
  set latest [expr {[mean_arrival $tile_pins] + $tile_insertion}]
  puts [format "clock: tile registers at %.1f ps (pins and model insertion)" $latest]
  dict for {group pins} $groups {
    set latest [expr {max($latest, [mean_arrival $pins])}]
  }
  set low [expr {$latest - $window}]
  set index 0
  dict for {group pins} $groups {
    set before [mean_arrival $pins]
    if {$before >= $low} {
      continue
    }
    if {$group eq "free"} {
      balance_trunk clkbuf_regs_0_clk ${prefix}_free $pins [expr {$low + 8.0}] $estimate
      continue
    }
    incr index
    set count [delay_gate $group ${prefix}_$index $pins [expr {$low + 8.0}] $estimate]
    puts [format "clock: %s group of %d registers from %.1f to %.1f ps, %d delay buffers" \
      $group [llength $pins] $before [mean_arrival $pins] $count]
  }
  puts [format "clock: groups within %.1f ps below the latest at %.1f ps" $window $latest]
  return $latest
}

# One delay buffer between the tile trunk's root and its branches, which
# leaves the SRAM trunk and the register tree on the root's own output.
# Each new one goes in at the root, so the first one keeps the branches.
proc tile_trunk_delay {prefix index} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root [$block findInst tile_clock]
  set spine [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$spine getITerms] {
    if {![$iterm isOutputSignal] && [feeds_macro [$iterm getInst] vcvt_tile]} {
      lappend loads $iterm
    }
  }
  lassign [$root getLocation] x y
  lassign [chain_site $x [expr {$y + 2 * $dbu}] $index] x y
  set output [clock_buffer ${prefix}_$index $x $y $spine [delay_buffer_size $loads $x $y]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# A clock buffer whose buffers below reach a clock pin of a macro of the
# master. The spine's repeaters are named after its net whichever branch
# they serve.
proc feeds_macro {inst macro} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $macro} {
        return 1
      }
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Tile trunk delays until the tile pins' mean arrival comes within 8 ps of
# the target
proc delay_tile_trunk {prefix pins target estimate} {
  set delays 0
  while {1} {
    set arrival [mean_arrival $pins]
    if {$target - $arrival < 8.0 || $delays >= 24} {
      break
    }
    incr delays
    tile_trunk_delay $prefix $delays
    estimate_parasitics -$estimate
  }
  puts [format "clock: tile trunk pins at %.1f ps against %.1f ps, %d delay buffers" $arrival $target $delays]
}

# Clock pins of the registers of clk that an input port reaches through
# buffers and inverters alone, at their D or scan input
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
            dict set names [$inst getName]/CLK 1
          } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}
