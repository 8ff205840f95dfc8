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
