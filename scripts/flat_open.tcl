# =============================================================================
# flat_open.tcl
# One flat STA session of top and tiles at one corner
# =============================================================================

# Sourced by scripts/hier_flat.tcl in sta. The inputs are the FLAT_*
# settings of scripts/flat_timing.sh, and the design is opened as
# flat_timing.tcl opens it. Any missing input or link error stops the
# session.
proc flat_need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing input: $name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "missing input: $name $path"
    }
  }
  return $::env($name)
}

set corner $::env(FLAT_CORNER)
if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not '$corner'"
}
set flat_sdc          [flat_need FLAT_SDC]
if {[string match *_shift.sdc $flat_sdc]} {
  error "$flat_sdc: a shift SDC needs the scan enable case of flat_timing.tcl, which this session does not set"
}
set flat_top_netlist  [flat_need FLAT_TOP_NETLIST]
set flat_top_spef     [flat_need FLAT_TOP_SPEF]
set flat_tile_netlist [flat_need FLAT_TILE_NETLIST]
set flat_tile_spef    [flat_need FLAT_TILE_SPEF]
set flat_sram_liberty [flat_need FLAT_SRAM_LIBERTY]
sta::set_thread_count $::env(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Liberty and netlists
# -----------------------------------------------------------------------------
source scripts/kit_liberty.tcl
read_kit_liberty $corner
read_liberty $flat_sram_liberty

read_verilog $flat_tile_netlist
read_verilog $flat_top_netlist
sta::redirect_string_begin
set link_failed [catch {link_design vcvt} message]
set link_log [sta::redirect_string_end]
if {$link_failed || !$message} {
  error "link_design vcvt failed: $message $link_log"
}

# Filler and tap cells have no Liberty and become empty black boxes
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    error "link: $line"
  }
}
if {[llength [get_lib_cells -quiet */vcvt_tile]]} {
  error "a Liberty model of vcvt_tile is loaded, so the tile is not timed flat"
}

set flat_tiles {}
foreach instance [get_cells -hierarchical -filter "ref_name == vcvt_tile"] {
  if {![get_property $instance is_hierarchical]} {
    error "link: [get_full_name $instance] is a leaf cell, not the tile's netlist"
  }
  lappend flat_tiles [get_full_name $instance]
}
set flat_tiles [lsort -dictionary $flat_tiles]
if {![llength $flat_tiles]} {
  error "link: no vcvt_tile instance in $flat_top_netlist"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $flat_top_spef
if {[llength $flat_tile_spef] == 1} {
  set flat_tile_spef [lrepeat [llength $flat_tiles] $flat_tile_spef]
}
if {[llength $flat_tile_spef] != [llength $flat_tiles]} {
  error "FLAT_TILE_SPEF names [llength $flat_tile_spef] files for [llength $flat_tiles] tile copies"
}
source scripts/spef_ports.tcl
foreach tile $flat_tiles file [grounded_port_spefs $flat_tile_spef $::env(HIER_FLAT_DIR)] {
  read_spef -path $tile $file
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which here takes in
# the tiles' registers too, as in flat_timing.tcl.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $flat_sdc} message]
set sdc_log [sta::redirect_string_end]
if {$sdc_failed} {
  error "$flat_sdc: $message"
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
if {[llength $sdc_warnings]} {
  error "$flat_sdc: [llength $sdc_warnings] warnings, first [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]
