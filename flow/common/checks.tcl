# =============================================================================
# checks.tcl
# Stage checks that stop the flow
# =============================================================================

# Unconstrained endpoints, unclocked registers, loops and missing port
# delays, as the timer reports them
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} {
    utl::error FLW 30 "check_setup reports constraint faults"
  }
}

# Every macro is fixed, inside the core, on the manufacturing grid, in an
# orientation of its LEF, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] in {MX R180} && ![[$inst getMaster] getSymmetryX]} {
      puts "macro $name is mirrored about an axis that its LEF does not allow"
      incr faults
    }
    if {[$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY]} {
      puts "macro $name is mirrored about an axis that its LEF does not allow"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "macro $name is turned to [$inst getOrient]"
      incr faults
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }

  if {$faults > 0} {
    utl::error FLW 31 "$faults faults in macro placement"
  }
  return [llength $macros]
}

# Every supply pin of every instance is on a supply net of its kind.
proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 32 "$faults supply pins unconnected"
  }
}
