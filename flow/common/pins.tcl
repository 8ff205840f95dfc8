# =============================================================================
# pins.tcl
# Port queries and evenly spaced pin placement
# =============================================================================

# Port names in bus order, so that bit 10 follows bit 9. A name stands for
# a single port or for every bit of a bus.
proc port_names {names} {
  set found {}
  foreach name $names {
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 0} {
      set ports [get_ports -quiet "${name}\\\[*\\\]"]
    }
    if {[llength $ports] == 0} {
      utl::error FLW 20 "no port matches $name"
    }
    set bits {}
    foreach port $ports {
      lappend bits [get_full_name $port]
    }
    lappend found {*}[lsort -dictionary $bits]
  }
  return $found
}

# Spreads the pins in their given order over one edge of the die, from
# position 'from' to position 'to' in um along that edge.
proc place_pins_along {names edge from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length [expr {10 * $width}]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] ; set size [list $width $length] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] ; set size [list $width $length] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] ; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] ; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
