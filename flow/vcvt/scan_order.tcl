# =============================================================================
# scan_order.tcl
# Top scan order: clock-gate groups kept together within each chain
# =============================================================================

# Sourced by the top's place stage after flow/common/stitch.tcl, whose
# serpentine it wraps; the tile keeps the plain serpentine.
#
# In run P22 the top's hold repair on the global routes placed 2,148 hold
# buffers, of which 1,091 drive a scan flip-flop's SI pin directly: the
# serpentine by location alone steps between the registers of different
# clock gates hundreds of times a chain, and every step onto a register
# that the tree clocks later than the one before needs hold delay in shift.
# Here each slab's units are grouped by the cell that drives their clock
# pin at placement (a clock gate, or the clock port for the registers
# under no gate). The groups are visited in the serpentine order of their
# centroids, and each group's units in the serpentine of their own, so a
# chain changes group only where it leaves one.
rename stitch_serpentine stitch_serpentine_by_place

proc stitch_clock_driver {unit} {
  set inst [lindex $unit 3 0]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [stitch_driver $net]
  if {$driver eq "" || ![stitch_is_iterm $driver]} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc stitch_serpentine {units from_north} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [stitch_clock_driver $unit] $unit
  }
  if {[dict size $groups] < 2} {
    return [stitch_serpentine_by_place $units $from_north]
  }
  set heads {}
  dict for {driver members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      incr x [lindex $unit 0]
      incr y [lindex $unit 1]
    }
    set count [llength $members]
    lappend heads [list [expr {$x / $count}] [expr {$y / $count}] $count [list $driver] 0]
  }
  set order {}
  foreach head [stitch_serpentine_by_place $heads $from_north] {
    set members [dict get $groups [lindex $head 3 0]]
    if {[llength $members] < 2} {
      lappend order {*}$members
    } else {
      lappend order {*}[stitch_serpentine_by_place $members $from_north]
    }
  }
  return $order
}
