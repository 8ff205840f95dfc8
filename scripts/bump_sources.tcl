# =============================================================================
# bump_sources.tcl
# Micro-bump feed points for the top's IR-drop run
# =============================================================================

# Usage: ODB=build/vcvt/pdn.odb openroad -no_init -exit scripts/bump_sources.tcl
# Prints the [power] sources of signoff/vcvt.toml. Each rail has a bump on
# every other M9 strap of its own and every 50 um up the die, VSS offset by
# 25 um from VDD in both directions. A bump is its 16 um pad, so it feeds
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
  for {set index [dict get $first_strap $net]} {$index < [llength $straps]} {incr index 2} {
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
