# =============================================================================
# model.tcl
# Timing model checks and clock-tree paths from STA
# =============================================================================

# write_timing_model leaves out set_timing_derate, so every check, arc and
# clock-tree path it writes is at nominal delay. A consumer derates the
# clock-to-output arcs as cell delays, but takes setup and hold checks and
# clock-tree paths as they stand. These procedures measure both from STA of
# the same session, derated, and write them to a table that
# scripts/model_patch.py puts into the model.

proc model_ps {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

# Worst check at a port for one data edge, over register and clock gate
# checks, counted from the ideal edge at the clock port: setup = data +
# setup time - early capture latency, hold = late capture latency + hold
# time - data.
proc model_port_check {port clock edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side] {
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
  if {$worst eq ""} {
    return ""
  }
  return [model_ps $worst]
}

# Setup and hold of every data input, for each of its clocks
proc model_checks {table ports clock} {
  set_input_delay 0 -clock $clock -max $ports
  set_input_delay 0 -clock $clock -min $ports
  foreach port $ports {
    set name [get_full_name $port]
    foreach {type side} {setup_rising max hold_rising min} {
      foreach edge {rise fall} {
        set value [model_port_check $port $clock $edge $side]
        if {$value eq ""} {
          puts $table "skip\t$name\t[get_name [get_ports $clock]]\t$type\t$edge\tno register check"
        } else {
          puts $table "check\t$name\t[get_name [get_ports $clock]]\t$type\t$edge\t$value"
        }
      }
    }
  }
}

# Clock-to-output arcs at nominal delay, since a consumer derates them as
# cell delays. write_timing_model gives one arc an output, from its
# latest path, so the earliest path is measured too and added as a
# second arc, which a consumer takes for min analysis. Both are measured
# at the constraints' output load, and model_patch.py shifts the writer's
# tables to them, keeping the writer's slope against load.
proc model_outputs {table outputs} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late  1.0 -$kind
  }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */*]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */*]
  foreach port $outputs {
    set name [get_full_name $port]
    set load [sta::port_ext_pin_cap $port max]
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property [sta::get_port_pin $port] arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          puts $table "noarc\t$name\t$side\t$edge"
        } else {
          puts $table "arc\t$name\t[format %.5f [expr {$load * 1e15}]]\t$side\t$edge\t[format %.5f $arrival]"
        }
      }
    }
  }
}

# Earliest and latest clock arrival over the clock's sinks. Each hardened
# block's sinks are its own registers, reached through the clock-tree
# paths of its model, given as {cell {rise_min rise_max fall_min fall_max}}.
proc model_tree {table clock {inner {}}} {
  set early {rise 1e9 fall 1e9}
  set late  {rise -1e9 fall -1e9}
  set count 0

  # Arrivals count from time zero, and every clock here has the default
  # waveform, so the falling edge is at half the period.
  set fall_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set extra {0 0 0 0}
    if {[dict exists $inner $cell]} {
      set extra [dict get $inner $cell]
    }
    foreach edge {rise fall} offset {0 2} edge_time [list 0 $fall_time] {
      set first [expr {[get_property $pin arrival_min_$edge] - $edge_time + [lindex $extra $offset]}]
      set last  [expr {[get_property $pin arrival_max_$edge] - $edge_time + [lindex $extra [expr {$offset + 1}]]}]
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
    puts $table "tree\t$port\tmin_clock_tree_path\t$edge\t[format %.5f [dict get $early $edge]]"
    puts $table "tree\t$port\tmax_clock_tree_path\t$edge\t[format %.5f [dict get $late $edge]]"
  }
  return $count
}

# Clock-tree paths of a model already written, as model_tree takes them
proc model_tree_of {lib clock} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list @CLOCK@ $clock @TYPE@ $type] {pin\("@CLOCK@"\).*?timing_type : @TYPE@;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> rise fall]} {
      error "model_tree_of: no $type at $clock in $lib"
    }
    dict set values $type [list $rise $fall]
  }
  lassign [dict get $values min_clock_tree_path] rise_min fall_min
  lassign [dict get $values max_clock_tree_path] rise_max fall_max
  return [list $rise_min $rise_max $fall_min $fall_max]
}

# Model measured, written and corrected in one session. The measurements
# come first, because write_timing_model leaves the session's loads and
# parasitics changed behind it.
proc model_write {lib library cell script} {
  set table [open $lib.tsv w]
  uplevel 1 [list set model_table $table]
  uplevel 1 $script
  model_outputs $table [all_outputs]
  close $table
  write_timing_model -library_name $library -cell_name $cell $lib.raw
  exec python3 scripts/model_patch.py $lib.raw $lib.tsv $lib.tmp >@ stdout 2>@ stderr
  file rename -force $lib.tmp $lib
}
