# =============================================================================
# stitch.tcl
# Scan chain stitching by placed location
# =============================================================================

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------
proc stitch_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc stitch_is_iterm {object} {
  return [string match "*dbITerm*" $object]
}

# Driver of a pin's net, looking back through buffers and inverters
proc stitch_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [stitch_driver $net]
    if {$driver eq "" || ![stitch_is_iterm $driver]} {
      return $driver
    }
    set inputs [stitch_signal_pins [$driver getInst] INPUT]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Clock port of a register, looking back through clock gates, buffers and
# inverters
proc stitch_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [stitch_source $iterm]
    if {$driver eq ""} {
      return ""
    }
    if {![stitch_is_iterm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm CLK]
  }
  return ""
}

proc stitch_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

proc stitch_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# A first stage samples an asynchronous port or a register of another clock
# directly, as a synchronizer's first flop or a clock-gated copy of held data
# does. Each later stage samples the one before it. Every such group travels
# as one unit, its stages in order, so that each stage's output feeds only
# the next stage and the last stage feeds the chain.
proc stitch_crossings {flops clock_of async_ports} {
  set groups {}
  set member {}
  foreach inst $flops {
    set source [stitch_source [$inst findITerm D]]
    if {$source eq ""} continue
    set first 0
    if {![stitch_is_iterm $source]} {
      set first [expr {[$source getName] in $async_ports}]
    } elseif {[stitch_scan_flop [$source getInst]]} {
      set first [expr {[dict get $clock_of [$source getInst]] ne [dict get $clock_of $inst]}]
    }
    if {$first} {
      dict set groups $inst [list $inst]
      dict set member $inst $inst
    }
  }

  # Three stages at most, the first included. Where a stage feeds several
  # copies of the next, the nearest copy follows it in the chain and the
  # others stand alone.
  foreach stage {2 3} {
    set added {}
    foreach inst $flops {
      if {[dict exists $member $inst]} continue
      set source [stitch_source [$inst findITerm D]]
      if {$source eq "" || ![stitch_is_iterm $source]} continue
      set previous [$source getInst]
      if {![dict exists $member $previous]} continue
      set head [dict get $member $previous]
      set stages [dict get $groups $head]
      if {[llength $stages] != $stage - 1 || [lindex $stages end] ne $previous} continue
      if {[dict get $clock_of $previous] ne [dict get $clock_of $inst]} continue
      lassign [stitch_centre $previous] x0 y0
      lassign [stitch_centre $inst] x1 y1
      dict lappend added $head [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $inst]
    }
    dict for {head candidates} $added {
      set candidates [lsort -integer -index 0 $candidates]
      dict lappend groups $head [lindex $candidates 0 1]
      dict set member [lindex $candidates 0 1] $head
      foreach candidate [lrange $candidates 1 end] {
        dict set groups [lindex $candidate 1] [list [lindex $candidate 1]]
        dict set member [lindex $candidate 1] [lindex $candidate 1]
      }
    }
  }
  return $groups
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------
# Units are {x y weight flops crossing}. The list is cut into the given
# number of slabs of equal weight from south to north.
proc stitch_slabs {units count} {
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [lindex $unit 2]
  }
  set slabs {}
  set slab {}
  set done 0
  set index 1
  foreach unit $units {
    if {$index < $count && $done >= $index * $total / double($count)} {
      lappend slabs $slab
      set slab {}
      incr index
    }
    lappend slab $unit
    incr done [lindex $unit 2]
  }
  lappend slabs $slab
  return $slabs
}

# A serpentine over an even number of bands, so that the chain starts and
# ends at the west edge, where the scan pins are. The band count is the one
# that minimizes wire for cells spread evenly over the slab.
proc stitch_serpentine {units from_north} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {2 * max(1, round(sqrt([llength $units] * double($height) / (3.0 * $width)) / 2.0))}]
  set bands [expr {min($bands, max(2, [llength $units] / 2 * 2))}]

  set units [lsort -integer -index 1 $units]
  if {$from_north} {
    set units [lreverse $units]
  }
  set order {}
  set size [expr {[llength $units] / double($bands)}]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {round($band * $size)}]
    set last  [expr {round(($band + 1) * $size) - 1}]
    set row [lsort -integer -index 0 [lrange $units $first $last]]
    if {$band % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# No crossing stage stands first or last in a chain, where it would take
# scan_in or feed the scan_out port.
proc stitch_clear_ends {order} {
  foreach end {first last} {
    if {$end eq "last"} {
      set order [lreverse $order]
    }
    if {[lindex $order 0 4]} {
      for {set i 1} {$i < [llength $order]} {incr i} {
        if {![lindex $order $i 4]} {
          set unit [lindex $order $i]
          set order [linsert [lreplace $order $i $i] 0 $unit]
          break
        }
      }
    }
    if {$end eq "last"} {
      set order [lreverse $order]
    }
  }
  return $order
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------
proc stitch_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The scan output port takes a buffer placed inside the core next to the
# pin, like the flow's other port buffers.
proc stitch_drive_port {index source_net buffer_master} {
  set port_name "scan_out\[$index\]"
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [odb::dbNet_create $block $port_name]
  $bterm connect $net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net

  set core [$block getCoreArea]
  lassign [stitch_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# plan: clock port, first chain index and chain count for each clock.
# Chains of hardened blocks pass through from the scan_in port that feeds
# them to the scan_out port of the same index.
proc scan_stitch_chains {plan async_ports buffer_cell report} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]

  # Scan flip-flops by clock
  set flops {}
  set clock_of {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[stitch_scan_flop $inst]} {
      set clock [stitch_clock_root [$inst findITerm CLK]]
      if {![dict exists $plan $clock]} {
        utl::error FLW 40 "scan flip-flop [$inst getName] is clocked from '$clock', which has no chain"
      }
      lappend flops $inst
      dict set clock_of $inst $clock
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm "scan_out\[0\]"] ne "NULL"} {
      lappend blocks $inst
    }
  }
  set groups [stitch_crossings $flops $clock_of $async_ports]
  set grouped {}
  dict for {head stages} $groups {
    foreach inst $stages {
      dict set grouped $inst 1
    }
  }

  # Scan outputs leave their tie cell
  set old_nets {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set old_nets [$bterm getNet] 1
      $bterm disconnect
    }
  }
  foreach net [dict keys $old_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }

  # Chains by clock, slabs matched to the scan_in pins from south to north
  set chains {}
  dict for {clock spec} $plan {
    lassign $spec first count
    set units {}
    foreach inst $flops {
      if {[dict get $clock_of $inst] ne $clock || [dict exists $grouped $inst]} continue
      lassign [stitch_centre $inst] x y
      lappend units [list $x $y 1 [list $inst] 0]
    }
    dict for {head stages} $groups {
      if {[dict get $clock_of $head] ne $clock} continue
      lassign [stitch_centre $head] x y
      lappend units [list $x $y [llength $stages] $stages 1]
    }
    set pins {}
    for {set index $first} {$index < $first + $count} {incr index} {
      set bterm [$block findBTerm "scan_in\[$index\]"]
      lappend pins [list $index [lindex [stitch_centre $bterm] 1]]
    }
    set pins [lsort -integer -index 1 $pins]
    set slabs [stitch_slabs $units $count]
    foreach slab $slabs pin $pins {
      lassign $pin index pin_y
      set ys [lmap unit $slab {lindex $unit 1}]
      set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set order [stitch_clear_ends [stitch_serpentine $slab [expr {$pin_y > $middle}]]]
      set chain {}
      foreach unit $order {
        lappend chain {*}[lindex $unit 3]
      }
      dict set chains $index [list $clock $chain]
    }
  }

  # Shift path: scan_in, SI to QN along the chain, scan_out
  set wire 0
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock chain
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous [stitch_centre [$block findBTerm "scan_in\[$index\]"]]
    foreach inst $chain {
      stitch_connect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      set here [stitch_centre $inst]
      incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
    }
    stitch_drive_port $index $net $buffer_master
  }

  # Block chains
  set through {}
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match scan_in* $name]} continue
      set source [stitch_source $iterm]
      if {$source eq "" || [stitch_is_iterm $source] || ![string match scan_in* [$source getName]]} {
        utl::error FLW 41 "[$inst getName]/$name is not fed from a scan_in port"
      }
      set index [stitch_port_index [$source getName]]
      set output [$inst findITerm "scan_out\[[stitch_port_index $name]\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out[stitch_port_index $name]"]
        $output connect $net
      }
      stitch_drive_port $index $net $buffer_master
      dict set through $index [list [$inst getName] [stitch_port_index $name]]
    }
  }

  # Every scan output is driven
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] eq "NULL"} {
      utl::error FLW 42 "[$bterm getName] is left without a chain"
    }
  }

  # Chain list, one flip-flop a line in shift order
  set handle [open $report w]
  set lengths {}
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock chain
    puts $handle "chain $index $clock [llength $chain]"
    foreach inst $chain {
      puts $handle "  [$inst getName][expr {[dict exists $grouped $inst] ? { crossing} : {}}]"
    }
    lappend lengths [llength $chain]
  }
  foreach index [lsort -integer [dict keys $through]] {
    puts $handle "chain $index block [join [dict get $through $index]]"
  }
  close $handle

  set lengths [lsort -integer $lengths]
  puts "stitch: [llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flip-flops,\
    [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]] um from pin to last flip-flop,\
    [dict size $through] through blocks, [dict size $grouped] crossing stages kept off the chain ends"
}
