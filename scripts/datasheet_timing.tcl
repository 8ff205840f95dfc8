# =============================================================================
# datasheet_timing.tcl
# Clock arrivals and freeze paths for the datasheet
# =============================================================================
#
# Usage: DATASHEET_LEVEL=vcvt DATASHEET_CORNER=SS DATASHEET_NETLIST=... \
#   DATASHEET_SPEF=... DATASHEET_SDC=... DATASHEET_OUT=file.tsv \
#   [DATASHEET_TILE_LIB=...] sta -no_init -no_splash -exit scripts/datasheet_timing.tcl
# Run by scripts/datasheet_tables.py, which reads the lines written here.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing input: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

set level   [setting DATASHEET_LEVEL]
set corner  [setting DATASHEET_CORNER]
set netlist [need_file [setting DATASHEET_NETLIST]]
set spef    [need_file [setting DATASHEET_SPEF]]
set sdc     [need_file [setting DATASHEET_SDC]]
set output  [setting DATASHEET_OUT]
if {$level ni {vcvt vcvt_tile}} {
  error "DATASHEET_LEVEL must be vcvt or vcvt_tile, not '$level'"
}
if {$corner ni {SS TT FF}} {
  error "DATASHEET_CORNER must be SS, TT or FF, not '$corner'"
}
sta::set_thread_count 1

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
source scripts/kit_liberty.tcl
read_kit_liberty $corner

# The top reads the SRAM's typical view at every corner and the tile's
# hand-off view (func) of this corner.
if {$level eq "vcvt"} {
  read_liberty [need_file [setting DATASHEET_SRAM_LIB]]
  read_liberty [need_file [setting DATASHEET_TILE_LIB]]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_verilog $netlist
sta::redirect_string_begin
set failed [catch {link_design $level} linked]
set link_log [sta::redirect_string_end]
if {$failed || !$linked} {
  error "link_design $level failed: $linked $link_log"
}
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    error "link: $line"
  }
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Arrivals are read pin by pin below, so the whole graph is timed first.
sta::worst_slack -max

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# Each line: sink, kind, clock, pin, early and late rising arrival in ps.
# Kinds are flop, gate (clock gate), sram (SRAM clock pin) and tile (the
# tile's clk pin in the top).
set handle [open $output.tmp w]
puts $handle "corner\t$corner"

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc sink {handle kind pin} {
  set name  [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || ![finite $early] || ![finite $late]} {
    error "$name sees no rising clock edge"
  }
  foreach clock $clocks {
    puts $handle [format "sink\t%s\t%s\t%s\t%.3f\t%.3f" $kind [get_property $clock name] $name $early $late]
  }
}

set macros {vcvt_tile fakeregfile_128x64}
set seen [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $macros} continue
  dict set seen [get_full_name $pin] 1
  sink $handle [expr {[string match ICG* $cell] ? "gate" : "flop"}] $pin
}

# Clock gates that all_registers leaves out
foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input && is_clock == 1"] {
    if {![dict exists $seen [get_full_name $pin]]} {
      sink $handle gate $pin
    }
  }
}

foreach instance [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
    sink $handle sram $pin
  }
}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name == vcvt_tile"] {
  sink $handle tile [get_pins [get_full_name $instance]/clk]
}

# The first cells on the tile's clk net, from which its insertion counts
if {$level eq "vcvt_tile"} {
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    sink $handle entry $pin
  }
}

# -----------------------------------------------------------------------------
# Freeze paths
# -----------------------------------------------------------------------------
# From each tile's freeze pin back through buffers to the register that
# drives it. Each line: freeze, tile pin, register, its clock pin's late
# rising arrival, then for rise and fall the late arrival at the register
# output and at the tile pin, and the buffers on the way.
proc driver {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "[get_full_name $pin] has [llength $drivers] drivers"
  }
  return $drivers
}

if {$level eq "vcvt"} {
  foreach instance [get_cells -hierarchical -filter "ref_name == vcvt_tile"] {
    set pin [get_pins [get_full_name $instance]/freeze]
    set source [driver $pin]
    set buffers {}
    while {1} {
      set cell [get_cells -of_objects $source]
      set clock_pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
      if {[llength $clock_pins]} break
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        error "freeze of [get_full_name $instance] passes [get_full_name $cell] with [llength $inputs] inputs"
      }
      lappend buffers [get_full_name $cell]
      set source [driver $inputs]
    }
    set clock_late [get_property $clock_pins arrival_max_rise]
    foreach edge {rise fall} {
      if {![finite [get_property $pin arrival_max_$edge]]} {
        error "no $edge arrival at [get_full_name $pin]"
      }
    }
    set line [format "freeze\t%s\t%s\t%.3f" [get_full_name $pin] [get_full_name $cell] $clock_late]
    foreach edge {rise fall} {
      append line [format "\t%.3f\t%.3f" [get_property $source arrival_max_$edge] [get_property $pin arrival_max_$edge]]
    }
    puts $handle "$line\t[join $buffers ,]"
  }
}

close $handle
file rename -force $output.tmp $output
puts "datasheet_timing: $level $corner written to $output"
