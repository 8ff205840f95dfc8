# =============================================================================
# model.tcl
# Timing view tables measured by STA
# =============================================================================

# write_timing_model leaves out set_timing_derate, writes each group at the
# session's one slew and load, and gives each output one arc, from its
# latest path. Here it gives only the view's pins and their capacitance.
# Every check, clock tree path and clock-to-output arc of the view is
# measured by STA of the same session at each index point and written to a
# table that scripts/model_patch.py turns into the view's groups.

proc model_ps {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

proc model_finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Worst check at a port for one data edge, over register and clock gate
# checks, counted from the ideal edge at the clock port: setup = data +
# setup time - early capture latency, hold = late capture latency + hold
# time - data. A port whose worst path ends in no check, and which reaches
# a check all the same, stops the stage, since its check would be read
# wrongly at every other point.
proc model_port_check {port clock edge side} {
  set worst ""
  set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
  foreach end $paths {
    if {![$end is_check] && ![$end is_gated_clock]} {
      continue
    }
    set data    [$end data_arrival_time]
    set margin  [$end margin]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set value [expr {$data + $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst ne ""} {
    return [model_ps $worst]
  }
  if {[llength $paths]} {
    # A new search frees the path ends of the last one.
    set end_pin [get_full_name [[lindex $paths 0] pin]]
    set every [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    set checks [llength [lmap end $every {expr {[$end is_check] || [$end is_gated_clock] ? 1 : [continue]}}]]
    if {$checks} {
      error "model_port_check: the worst $side path from [get_full_name $port] ($edge) ends at\
        $end_pin in no check, and $checks checks lie behind it"
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Checks at the first index point
# -----------------------------------------------------------------------------
# Enumerating paths from every port takes about 70 s a point at the top on
# two threads, so it is done at the first point only. Every other point
# reads the slack at the port pin, which with no clock path at the port is
# the check less a constant: setup = period - setup uncertainty - slack,
# hold = -hold uncertainty - slack. A port without an enumerated check
# takes none in the view, and one whose worst path from the pin does not
# end in its worst check stops the stage. The reading holds at the other
# points too, because the view has no input-to-output arc (model_patch.py
# refuses one), the reset bounds are skipped here, and a crossing bounded
# by a maximum delay would lie hundreds of ps below the check. Returns the
# kept pairs as {pin name clock type edge side constant}.
proc model_reference {table clocks} {
  set kept {}
  set constants {}
  dict for {clock ports} $clocks {
    set related [get_name [get_ports $clock]]
    foreach port $ports {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      foreach {type side} {setup_rising max hold_rising min} {
        foreach edge {rise fall} {
          set value [model_port_check $port $clock $edge $side]
          if {$value eq ""} {
            puts $table "skip\t$name\t$related\t$type\t$edge\tno register check"
            continue
          }
          set slack [get_property $pin slack_${side}_$edge]
          if {![model_finite $slack]} {
            error "model_reference: $name $type $edge has a check of $value ps but no slack at the port"
          }
          set constant [expr {$value + $slack}]
          if {![dict exists $constants $clock,$side]} {
            dict set constants $clock,$side $constant
          } elseif {abs($constant - [dict get $constants $clock,$side]) > 0.05} {
            # Run P35 read apb_pwdata[3] 0.01 ps off the other ports at FF,
            # far inside the model check's 1 ps.
            error "model_reference: $name $type $edge, the worst path from the port is not its worst check\
              ([format %.3f [expr {[dict get $constants $clock,$side] - $slack}]] ps against $value ps)"
          }
          lappend kept [list $pin $name $related $type $edge $side [dict get $constants $clock,$side]]
        }
      }
    }
  }
  return $kept
}

# -----------------------------------------------------------------------------
# Clock tree paths
# -----------------------------------------------------------------------------
# One-dimensional table as OpenSTA reads it, extrapolated past either end
proc model_table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1} {
    error "model_table_value: table of [llength $index] points"
  }
  set segment 1
  while {$segment < $last && [lindex $index $segment] < $slew} {
    incr segment
  }
  set low [lindex $index [expr {$segment - 1}]]
  set high [lindex $index $segment]
  set first [lindex $values [expr {$segment - 1}]]
  set second [lindex $values $segment]
  return [expr {$first + ($second - $first) * ($slew - $low) / ($high - $low)}]
}

# Clock tree path tables of a view already written, as model_tree takes
# them: {index {...} min_clock_tree_path {rise {...} fall {...}} max_...}.
# A view whose paths are scalars or lack an index is refused.
proc model_tree_of {lib clock} {
  set handle [open $lib]
  set text [read $handle]
  close $handle

  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "model_tree_of: no pin $clock in $lib"
  }
  set depth 0
  set open [string first "\{" $text $start]
  for {set end $open} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set body [string range $text $open $end]

  set tables [dict create]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set group [string map [list @TYPE@ $type] {timing_type\s*:\s*@TYPE@\s*;([^\}]*\{[^\}]*\}[^\}]*\{[^\}]*\})}]
    if {![regexp $group $body -> group]} {
      error "model_tree_of: no $type at $clock in $lib"
    }
    foreach edge {rise fall} {
      set pattern [string map [list @EDGE@ $edge] {cell_@EDGE@\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
      if {![regexp $pattern $group -> index values]} {
        error "model_tree_of: $type cell_$edge at $clock in $lib is not a table over the clock slew"
      }
      set index [lmap value [split $index ,] {string trim $value}]
      set values [lmap value [split $values ,] {string trim $value}]
      if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "model_tree_of: $type cell_$edge at $clock in $lib has [llength $index] indices and [llength $values] values"
      }
      if {[dict exists $tables index] && [dict get $tables index] ne $index} {
        error "model_tree_of: $type cell_$edge at $clock in $lib has an index of its own"
      }
      dict set tables index $index
      dict set tables $type $edge $values
    }
  }
  return $tables
}

# Earliest and latest clock arrival over the clock's sinks at one clock
# slew. The sinks of a hardened block are its own registers, reached
# through its view's clock tree paths (inner, by cell, as model_tree_of
# gives them), each read at the slew at that block's own clock pin.
proc model_tree {table clock clock_slew {inner {}}} {
  set early {rise 1e9 fall 1e9}
  set late  {rise -1e9 fall -1e9}
  set count 0

  # Arrivals count from time zero, and every clock here has the default
  # waveform, so the falling edge is at half the period.
  set fall_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach edge {rise fall} edge_time [list 0 $fall_time] {
      set first [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      set last  [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      if {[dict exists $inner $cell]} {
        set paths [dict get $inner $cell]
        set index [dict get $paths index]
        set first [expr {$first + [model_table_value $index [dict get $paths min_clock_tree_path $edge] \
          [get_property $pin slew_min_$edge]]}]
        set last [expr {$last + [model_table_value $index [dict get $paths max_clock_tree_path $edge] \
          [get_property $pin slew_max_$edge]]}]
      }
      dict set early $edge [expr {min([dict get $early $edge], $first)}]
      dict set late  $edge [expr {max([dict get $late $edge], $last)}]
    }
    incr count
  }
  if {!$count} {
    error "model_tree: clock $clock reaches no register"
  }
  set port [get_name [get_ports $clock]]
  foreach edge {rise fall} {
    puts $table "tree\t$port\tmin_clock_tree_path\t$edge\t$clock_slew\t[format %.5f [dict get $early $edge]]"
    puts $table "tree\t$port\tmax_clock_tree_path\t$edge\t$clock_slew\t[format %.5f [dict get $late $edge]]"
  }
  return $count
}

# -----------------------------------------------------------------------------
# Whole view
# -----------------------------------------------------------------------------
# The view dict holds clocks (clock to its data inputs), clock_slews,
# data_slews, loads, corner, spef and, at the top, inner (model_tree).
# Every clock takes the same slew at each point, which is sound while no
# check or arc depends on two clocks. The measurements come first, because
# write_timing_model leaves the session's loads and parasitics changed.
proc model_write {lib library cell view} {
  set start [clock milliseconds]
  set clocks      [dict get $view clocks]
  set clock_slews [dict get $view clock_slews]
  set data_slews  [dict get $view data_slews]
  set loads       [dict get $view loads]
  set inner       [expr {[dict exists $view inner] ? [dict get $view inner] : {}}]
  set clock_ports [get_ports [dict keys $clocks]]
  set data_ports  [concat {*}[dict values $clocks]]

  set table [open $lib.tsv w]
  puts $table "axis\tclock_slew\t[join $clock_slews ,]"
  puts $table "axis\tdata_slew\t[join $data_slews ,]"
  puts $table "axis\tload\t[join $loads ,]"
  set kit_limit [model_kit_slew_limit [dict get $view corner]]
  puts $table "kit\tmax_transition\t$kit_limit"

  # Checks at the first point
  dict for {clock ports} $clocks {
    set_input_delay 0 -clock $clock -max $ports
    set_input_delay 0 -clock $clock -min $ports
  }
  set_input_transition [lindex $clock_slews 0] $clock_ports
  set_input_transition [lindex $data_slews 0] $data_ports
  set kept [model_reference $table $clocks]

  # Checks and clock tree paths at every point
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_ports
      foreach entry $kept {
        lassign $entry pin name related type edge side constant
        set slack [get_property $pin slack_${side}_$edge]
        if {![model_finite $slack]} {
          error "model_write: no slack at $name $edge ($type) at $clock_slew ps clock and $data_slew ps data slew"
        }
        puts $table "check\t$name\t$related\t$type\t$edge\t$clock_slew\t$data_slew\t[format %.5f [expr {$constant - $slack}]]"
      }
    }
    foreach clock [dict keys $clocks] {
      model_tree $table $clock $clock_slew $inner
    }
  }

  # Clock-to-output arcs at nominal delay, since a consumer derates them as
  # cell delays
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late  1.0 -$kind
  }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */*]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */*]
  set outputs [all_outputs]
  set constraint_loads [lmap port $outputs {expr {[sta::port_ext_pin_cap $port max] * 1e15}}]

  # OpenSTA times a load set after the first timing of a session as the old
  # one until the parasitics are read again, so each load is followed by
  # its own read of the SPEF.
  foreach load $loads {
    set_load $load $outputs
    read_spef -corner [dict get $view corner] [dict get $view spef]
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      foreach port $outputs {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        foreach side {max min} {
          foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            set slew [get_property $pin slew_${side}_$edge]
            if {![model_finite $arrival]} {
              puts $table "noarc\t$name\t$side\t$edge\t$clock_slew\t$load"
            } else {
              puts $table "arc\t$name\t$side\t$edge\t$clock_slew\t$load\t[format %.5f $arrival]\t[format %.5f $slew]"
            }
          }
        }
      }
    }
  }
  close $table

  # Pins and capacitance at the constraints' loads
  foreach port $outputs load $constraint_loads {
    set_load $load $port
  }
  read_spef -corner [dict get $view corner] [dict get $view spef]
  write_timing_model -library_name $library -cell_name $cell $lib.raw
  exec python3 scripts/model_patch.py $lib.raw $lib.tsv $lib.tmp >@ stdout 2>@ stderr
  file rename -force $lib.tmp $lib
  puts [format "model: %s written in %.0f s at %d threads, %d clock and %d data slews, %d loads" \
    [file tail $lib] [expr {([clock milliseconds] - $start) / 1000.0}] [sta::thread_count] \
    [llength $clock_slews] [llength $data_slews] [llength $loads]]
}

# The kit's own slew limit, for inputs that reach no check
proc model_kit_slew_limit {corner} {
  set file [lindex [kit_liberty $corner RVT] 0]
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "model_kit_slew_limit: no default_max_transition in $file"
  }
  return $limit
}
