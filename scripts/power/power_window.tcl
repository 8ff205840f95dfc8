# =============================================================================
# power_window.tcl
# Standard-cell power of one activity window at TT and SS
# =============================================================================

set corners {tt ss}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(OUT)

# Every "total" value of a JSON power report, in order
proc json_totals {file_name} {
  set handle [open $file_name r]
  set text [read $handle]
  close $handle
  set totals {}
  foreach {match value} [regexp -all -inline {"total": ([-+0-9.eE]+)} $text] {
    lappend totals $value
  }
  return $totals
}

# Columns of report_power summed over a list of instances
proc instance_power {corner cells} {
  set sum [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  if {[llength $cells] == 0} {
    return $sum
  }
  sta::redirect_string_begin
  report_power -scene $corner -digits 6 -instances $cells -format json
  set text [sta::redirect_string_end]
  foreach {match column value} [regexp -all -inline {"(internal|switching|leakage|total)": ([-+0-9.eE]+)} $text] {
    dict set sum $column [expr {[dict get $sum $column] + $value}]
  }
  return $sum
}

# One breakdown line, in mW
proc breakdown {corner part row power {note ""}} {
  set line [format "breakdown %s %s %s %s" $::env(WINDOW) $corner $part $row]
  foreach column {internal switching leakage total} {
    if {[dict exists $power $column]} {
      append line [format " %s %.6f" $column [expr {1e3 * [dict get $power $column]}]]
    } else {
      append line " $column -"
    }
  }
  puts "$line mW$note"
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $kit/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $kit/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }

  # The SRAM has a typical view only, which serves both corners
  if {$::env(SRAM_LIB) ne ""} {
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)
read_sdc $::env(SDC)

set blocks [get_cells -quiet -hierarchical -filter "ref_name == vcvt_tile"]
foreach corner $corners {
  if {$::env(SPEF) ne ""} {
    read_spef -corner $corner $::env(SPEF)
  }
  if {$::env(BLOCK_SPEF) ne ""} {
    foreach block $blocks {
      read_spef -corner $corner -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
  }
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation > $out.activity.rpt

set handle [open $out.activity.rpt r]
set annotated 0
set pins 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      incr annotated $count
    }
  }
}
close $handle
set coverage [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity %s: %d of %d pins from the dump (%.1f%%)" $::env(WINDOW) $annotated $pins $coverage]
if {$coverage < $::env(MIN_COVERAGE)} {
  puts "Error: activity covers less than $::env(MIN_COVERAGE)% of the pins"
  exit 1
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Macros are the SRAMs alone. At the top the tiles are netlists, so their
# cells count as standard cells.
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
foreach corner $corners {
  report_power -scene $corner -digits 6 > $out.$corner.rpt
  report_power -scene $corner -digits 6 -format json > $out.$corner.json
  set total [lindex [json_totals $out.$corner.json] end]
  set macro 0.0
  if {[llength $macros] > 0} {
    report_power -scene $corner -digits 6 -instances $macros -format json > $out.$corner.macros.json
    foreach value [json_totals $out.$corner.macros.json] {
      set macro [expr {$macro + $value}]
    }
  }
  puts [format "power %s %s: total %.6f mW, macros %.6f mW (%d), standard cells %.6f mW" \
          $::env(WINDOW) $corner [expr {1e3 * $total}] [expr {1e3 * $macro}] [llength $macros] \
          [expr {1e3 * ($total - $macro)}]]
}

# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------
# Every leaf cell is sorted as report_power sorts it: SRAMs as macros, cells
# whose outputs are all in the clock network as clock, registers as
# sequential, the rest as combinational. The level is the top's own cells or
# the tiles' cells.
set tile_names [dict create]
foreach block $blocks {
  dict set tile_names [get_full_name $block] $block
}
set macro_names [dict create]
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
set register_names [dict create]
foreach register [all_registers -cells] {
  dict set register_names [get_full_name $register] 1
}
set data_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![sta::is_clock $pin]} {
    set name [get_full_name $pin]
    dict set data_drivers [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
}

set parts {top_own tiles}
set groups {sequential combinational clock}
foreach part $parts {
  foreach group $groups {
    set members($part,$group) {}
  }
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_hierarchical] || [dict exists $macro_names $name]} {
    continue
  }
  set part top_own
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $tile_names [string range $name 0 [expr {$slash - 1}]]]} {
    set part tiles
  }
  if {![dict exists $data_drivers $name]} {
    set group clock
  } elseif {[dict exists $register_names $name]} {
    set group sequential
  } else {
    set group combinational
  }
  lappend members($part,$group) $cell
}

# Top's own cells by origin, with the prefixes of scripts/cell_breakdown.tcl.
# The clock test comes first and synthesis names next, so that a clock buffer
# or a register whose wire begins like a repair prefix keeps its origin.
# The buffers that the global-route stage puts beside slow tile inputs
# count as design repair here.
set origins {clock_tree hold_buffers design_repair port_buffers logic}
foreach origin $origins {
  set origin_members($origin) {}
}
if {[llength $blocks] > 0} {
  set origin_members(clock_tree) $members(top_own,clock)
  foreach cell [concat $members(top_own,sequential) $members(top_own,combinational)] {
    set name [get_full_name $cell]
    if {[regexp {^_[0-9]+_$} $name] || [string match *_reg $name] || [string match *.* $name]} {
      set origin logic
    } elseif {[regexp {^(hold|eco_hold|hold_patch)} $name]} {
      set origin hold_buffers
    } elseif {[regexp {^(place|wire|max_cap|max_length|load_slew|fanout)[0-9]} $name]
              || [regexp {^(rebuffer|split|clone|gate_clone|tile_input_)} $name]} {
      set origin design_repair
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
      set origin port_buffers
    } else {
      set origin logic
    }
    lappend origin_members($origin) $cell
  }

  # Cells are counted as well as their power, because in the idle window a
  # small cell leaks less than the power check resolves
  set origin_count 0
  foreach origin $origins {
    incr origin_count [llength $origin_members($origin)]
  }
  set own_count 0
  foreach group $groups {
    incr own_count [llength $members(top_own,$group)]
  }
  if {$origin_count != $own_count} {
    puts "Error: $origin_count of the top's $own_count own cells have an origin"
    exit 1
  }
}

foreach corner $corners {
  set handle [open $out.$corner.json r]
  set text [read $handle]
  close $handle
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $text -> body]} {
      puts "Error: no $group group in $out.$corner.json"
      exit 1
    }
    set level_power([string tolower $group]) [dict create]
    foreach {match column value} [regexp -all -inline {"(\w+)": ([-+0-9.eE]+)} $body] {
      dict set level_power([string tolower $group]) $column $value
    }
  }
  set standard [dict create]
  foreach column {internal switching leakage total} {
    dict set standard $column [expr {[dict get $level_power(total) $column] - [dict get $level_power(macro) $column]}]
  }

  # Whole level
  foreach group {sequential combinational clock macro} {
    breakdown $corner $::env(LEVEL) $group $level_power($group)
  }
  breakdown $corner $::env(LEVEL) standard_cells $standard

  # Top's own cells and the tiles' cells
  foreach part $parts {
    set part_power [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    foreach group $groups {
      set power($part,$group) [instance_power $corner $members($part,$group)]
      dict for {column value} $power($part,$group) {
        dict set part_power $column [expr {[dict get $part_power $column] + $value}]
      }
      if {[llength $blocks] > 0} {
        breakdown $corner $part $group $power($part,$group)
      }
    }
    if {[llength $blocks] > 0} {
      breakdown $corner $part standard_cells $part_power
    }
    set part_total($part) $part_power
  }
  foreach block_name [lsort -dictionary [dict keys $tile_names]] {
    breakdown $corner $block_name standard_cells [instance_power $corner [dict get $tile_names $block_name]]
  }

  # Top's own cells by origin
  if {[llength $blocks] > 0} {
    set origin_sum 0.0
    foreach origin $origins {
      set origin_power [instance_power $corner $origin_members($origin)]
      set origin_sum [expr {$origin_sum + [dict get $origin_power total]}]
      breakdown $corner top_origin $origin $origin_power
    }
    set own_leakage [dict get $part_total(top_own) leakage]
    breakdown $corner top_origin leakage \
      [dict create internal 0.0 switching 0.0 leakage $own_leakage total $own_leakage]
  }

  # Each group of the split must add up to the level's own, or a cell was
  # lost or sorted unlike report_power
  foreach group $groups {
    set sum 0.0
    foreach part $parts {
      set sum [expr {$sum + [dict get $power($part,$group) total]}]
    }
    set expected [dict get $level_power($group) total]
    if {abs($sum - $expected) > 1e-9 + 1e-4 * [dict get $standard total]} {
      puts [format "Error: the %s cells of %s at %s add up to %.6f mW, not %.6f mW" $group $::env(LEVEL) \
              $corner [expr {1e3 * $sum}] [expr {1e3 * $expected}]]
      exit 1
    }
  }

  # The origins must add up to the top's own cells within 1e-6 mW
  if {[llength $blocks] > 0} {
    set expected [dict get $part_total(top_own) total]
    if {abs($origin_sum - $expected) > 1e-9} {
      puts [format "Error: the origins of the top's own cells at %s add up to %.6f mW, not %.6f mW" $corner \
              [expr {1e3 * $origin_sum}] [expr {1e3 * $expected}]]
      exit 1
    }
  }

  # Each SRAM at its locked power
  if {[llength $macros] > 0} {
    set estimate [expr {[dict get $standard total] + 1e-3 * [llength $macros] * $::env(SRAM_MW)}]
    breakdown $corner $::env(LEVEL) sram_estimate [dict create total $estimate] \
      [format " (standard cells and %d SRAMs at %g mW, an estimate from the typical-only SRAM view)" \
         [llength $macros] $::env(SRAM_MW)]
  }
}
