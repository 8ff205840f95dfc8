# =============================================================================
# handoff_open.tcl
# Final netlist and parasitics of one level at one corner
# =============================================================================

source scripts/kit_liberty.tcl

proc handoff_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "missing input: $name is not set"
  }
  return $default
}

proc handoff_need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
}

# The session is openroad with the netlist linked from LEF masters, as in
# sign-off, so that the SDC helper can tell macros from registers. In plain
# sta the tile and SRAM clock pins would count as registers and move the
# mean clock arrival.
proc handoff_open {level corner netlist spef macro_lefs macro_liberty} {
  if {$corner ni {SS TT FF}} {
    error "corner must be SS, TT or FF, not '$corner'"
  }
  # Libraries
  foreach file [concat [kit_lefs {LVT RVT SLVT}] $macro_lefs] {
    handoff_need_file $file
    read_lef $file
  }
  read_kit_liberty $corner
  foreach file $macro_liberty {
    handoff_need_file $file
    read_liberty $file
  }

  # Netlist and parasitics
  handoff_need_file $netlist
  handoff_need_file $spef
  read_verilog $netlist
  link_design $level
  read_spef $spef
}
