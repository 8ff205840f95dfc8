# =============================================================================
# shift_case.tcl
# Scan enable case analysis that lets clocks through gates
# =============================================================================

# The shift SDCs hold the scan enable port at 1. In the kit's ICG the
# conditional CLK to GCLK arc that is true with SE (or ENA) at 1 carries
# only the falling edge, and OpenSTA then disables the unconditional arc
# that carries the rising one. With the port held, every register behind
# a gate is left without a clock, although the cell passes every edge
# with SE at 1. This moves the constant from the port to the leaf loads
# of its buffer tree, and leaves the gates' SE pins free so that their
# arcs stay enabled. Scan flip-flops still shift and every other load
# sees the same value as before.
#
# Returns the pins that took the constant and the gate pins left free.
proc shift_case {port {value 1}} {
  set port_object [get_ports -quiet $port]
  if {[llength $port_object] != 1} {
    error "shift_case: no port $port"
  }
  unset_case_analysis $port_object

  set held {}
  set gates {}
  set seen [dict create]
  set queue [list [list [sta::get_port_pin $port_object] $value]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] driver level
    set queue [lrange $queue 1 end]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || [get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1

      set instance [get_cells -of_objects $pin]
      set cell [get_lib_cells -quiet -of_objects $instance]
      set master [get_property $instance ref_name]
      set output [get_pins -quiet -of_objects $instance -filter "direction == output"]

      # Buffers and inverters pass the level on
      if {[llength $cell] && [llength $output] == 1 && [get_property $cell is_buffer]} {
        lappend queue [list $output $level]
      } elseif {[llength $cell] && [llength $output] == 1 && [get_property $cell is_inverter]} {
        lappend queue [list $output [expr {!$level}]]
      } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"} {
        lappend gates $pin
      } else {
        set_case_analysis $level $pin
        lappend held $pin
      }
    }
    $pins finish
  }

  # The gates' SE pins stay free only to keep their arcs. The mode holds
  # the enable for the whole shift, so no path ends there, as with the
  # constant on the pin.
  if {[llength $gates]} {
    set_false_path -to $gates -comment "scan enable is held in shift, gate SE pins free only to pass the clock"
  }

  puts "shift_case: $port at $value held on [llength $held] loads, [llength $gates] clock gate SE pins left free"
  return [list $held $gates]
}

# Reads a shift SDC and moves the enable's case as soon as the SDC sets it.
# The SDC's port budgets count from a register's clock arrival that is
# picked while the file is read, so the gated registers must have their
# clock by then.
proc read_shift_sdc {sdc port} {
  set ::shift_case_port $port
  set ::shift_case_moved 0
  rename ::set_case_analysis {}
  proc ::set_case_analysis {value objects} {
    ::sta::set_case_analysis $value $objects
    foreach object $objects {
      if {[catch {get_full_name $object} name] == 0 && $name eq $::shift_case_port
          && [llength [get_ports -quiet $name]]} {
        shift_case $::shift_case_port $value
        incr ::shift_case_moved
      }
    }
  }

  set failed [catch {read_sdc $sdc} message options]
  rename ::set_case_analysis {}
  namespace eval :: {namespace import ::sta::set_case_analysis}
  if {$failed} {
    return -options $options $message
  }
  if {!$::shift_case_moved} {
    error "read_shift_sdc: $sdc sets no case analysis on port $port"
  }
}
