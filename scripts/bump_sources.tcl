# =============================================================================
# bump_sources.tcl
# Micro-bump feed points for the top's IR-drop run
# =============================================================================

# Usage: ODB=build/vcvt/pdn.odb openroad -no_init -exit scripts/bump_sources.tcl
# Prints the [power] sources of signoff/vcvt.toml. Each rail has a bump on
# an M9 strap of its own every 50 um across the die and every 50 um up it,
# VSS offset by 25 um from VDD in both directions. A bump is its 16 um pad, so it feeds
# the strap under it at five points over 16 um.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

proc strap_centers {block net_name} {
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

set pad 16.0
set pitch 50.0
set rows [dict create VDD [expr {$height / 2 - $pitch}] VSS [expr {$height / 2 - 1.5 * $pitch}]]
set first_strap [dict create VDD 0 VSS 1]
foreach net {VDD VSS} {
  set points {}
  set straps [strap_centers $block $net]
  if {[llength $straps] == 0} {
    error "no M9 straps on $net"
  }
  # A bump every 50 um across the die, whatever the strap pitch: VDD from
  # the westmost VDD strap, VSS half a bump pitch further east.
  if {[llength $straps] < 2} {
    error "fewer than two M9 straps on $net"
  }
  set strap_pitch [expr {([lindex $straps 1] - [lindex $straps 0]) / double($dbu)}]
  set stride [expr {int(round($pitch / $strap_pitch))}]
  if {$stride < 2 || abs($stride * $strap_pitch - $pitch) > 0.5} {
    error "M9 $net strap pitch $strap_pitch um does not divide the $pitch um bump pitch"
  }
  set first [expr {[dict get $first_strap $net] * $stride / 2}]
  for {set index $first} {$index < [llength $straps]} {incr index $stride} {
    set x [expr {[lindex $straps $index] / double($dbu)}]
    for {set y [dict get $rows $net]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2 < 0} {
        continue
      }
      for {set step -2} {$step <= 2} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $pad / 4}]]
      }
    }
  }
  puts "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
