# =============================================================================
# tile_input_slews.tcl
# Slew and setup slack at every tile input of a top database
# =============================================================================

# Usage: TABLE_ODB=DB TABLE_SPEF=SPEF TABLE_OUT=FILE KIT_LIB_DIR=build/kit \
#   TILE_BUILD_DIR=build/vcvt_tile RTL_DIR=rtl BUILD_DIR=build/vcvt THREADS=N \
#   openroad -no_init -exit scripts/tile_input_slews.tcl
# The top is timed at SS, or at TABLE_CORNER, as its flow times it
# (scripts/top_sta_open.tcl). Each row gives a tile
# input pin other than the clock, its largest slew and its setup slack
# (inf where the mode leaves it unconstrained), tab-separated, and the
# last line counts the pins above 100, 150, 200 and 320 ps. Run records
# use it to judge the buffers that the global route stage puts at the
# tile inputs (flow/vcvt/global_route.tcl).
if {![info exists ::env(TABLE_CORNER)]} {
  set ::env(TABLE_CORNER) SS
}
source scripts/top_sta_open.tcl

set out [open $::env(TABLE_OUT) w]
set counts [dict create 100 0 150 0 200 0 320 0]
set pins 0
set largest 0.0
foreach inst [get_cells -filter "ref_name == vcvt_tile"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slew [get_property $pin slew_max]
    puts $out [format "%s\t%.1f\t%.1f" [get_full_name $pin] $slew [get_property $pin slack_max]]
    incr pins
    set largest [expr {max($largest, $slew)}]
    foreach limit [dict keys $counts] {
      if {$slew > $limit} {
        dict incr counts $limit
      }
    }
  }
}
close $out
if {$pins == 0} {
  error "tile_input_slews: no tile input pins in $::env(TABLE_ODB)"
}
puts [format "tile_input_slews: %d pins, largest %.1f ps; above 100/150/200/320 ps: %s" \
  $pins $largest [join [dict values $counts] /]]
