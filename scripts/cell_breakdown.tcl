# =============================================================================
# cell_breakdown.tcl
# Standard-cell count and area by origin
# =============================================================================

# Usage: ODB=build/vcvt/final.odb openroad -no_init -exit scripts/cell_breakdown.tcl
# Cells are sorted by the name that the step which made them gives: Yosys
# names its cells _N_ and registers after their wire, and each OpenROAD step
# has its own prefix: design repair (slew, capacitance, fanout, wire length)
# names its buffers after the stage. Clock buffers are found by the clock
# nets they drive.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc origin {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} { return "taps" }
  if {[string match FILLER* $master] || [string match DECAP* $master]} { return "fill" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      if {[string match ICG* $master]} { return "clock gates" }
      return "clock buffers"
    }
  }
  if {[regexp {^_[0-9]+_$} $name] || [string match *_reg $name] || [string match *.* $name]} {
    return "synthesis"
  }
  if {[regexp {^(hold|eco_hold|hold_patch)} $name]} { return "hold buffers" }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffers" }
  if {[string match tile_input_* $name]} { return "tile input buffers" }
  if {[regexp {^(rebuffer|split|clone|gate_clone)} $name]} { return "setup repair" }
  if {[regexp {^(place|wire|max_cap|max_length|load_slew|fanout)[0-9]} $name]} { return "design repair" }
  if {[regexp {^(scan|lockup|chain)} $name]} { return "scan" }
  if {[string match tie* [string tolower $master]] || [string match TIE* $master]} { return "ties" }
  regexp {^([A-Za-z_]+)} $name -> prefix
  return "other ($prefix)"
}

set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set kind [origin $inst]
  dict incr count $kind
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area $kind [expr {[expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}] + $cell_area}]
}

set total_count 0
set total_area 0.0
puts [format "%-24s %8s %10s" origin cells "area (um2)"]
foreach kind [lsort [dict keys $count]] {
  puts [format "%-24s %8d %10.1f" $kind [dict get $count $kind] [dict get $area $kind]]
  if {$kind ne "fill"} {
    incr total_count [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
}
puts [format "%-24s %8d %10.1f" "total without fill" $total_count $total_area]
