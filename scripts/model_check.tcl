# =============================================================================
# model_check.tcl
# Timing model against STA of its own level
# =============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input: $name '$path'"
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc value_or_none {value} {
  if {[finite $value]} {
    return [format %.3f $value]
  }
  return none
}

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
# Enough of the format for a written timing model: pins, bus bits and the
# scalar or one-row tables of their timing groups. Each timing group comes
# back as a dict of its simple attributes and tables.
proc liberty_timing {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text

  set groups {}
  set stack {}
  set pin ""
  set timing ""
  set table ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack $group
      switch -- $group {
        pin {
          set pin $name
        }
        bus {
          set pin $name
        }
        timing {
          set timing [dict create pin $pin]
        }
        default {
          if {$timing ne ""} {
            set table $group
          }
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "$file:$number: unbalanced brace"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        lappend groups $timing
        set timing ""
      } elseif {$group in {pin bus}} {
        set pin ""
      } elseif {$timing ne "" && $group eq $table} {
        set table ""
      }
      continue
    }
    if {$timing eq ""} continue
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      dict set timing $key [string trim $value]
    } elseif {$table ne "" && [regexp {^values\s*\((.*)\)\s*;$} $line -> body]} {
      set values {}
      foreach item [split [string map {\" ""} $body] ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
          error "$file:$number: value '$item' is not a number"
        }
        lappend values $item
      }
      dict set timing table $table $values
    } elseif {$table ne "" && [regexp {^index_\d\s*\(} $line]} {
      continue
    } else {
      error "$file:$number: cannot read '$line'"
    }
  }
  if {[llength $stack]} {
    error "$file: [llength $stack] groups left open"
  }
  return $groups
}

# -----------------------------------------------------------------------------
# Comparison constraints
# -----------------------------------------------------------------------------
# The mode's SDC is read command by command. Clocks, uncertainty, case
# analysis, derates, exceptions, data-input drivers and output loads are
# kept. Port budgets are dropped and each port takes a zero delay against
# the clock its budget names, so that both sessions see the edge at the
# clock port. Loads on input ports and drivers on clock ports are dropped.
# The SDC is read as the timing views are written, with ::timing_view set,
# so that data inputs take its ideal edges instead of the sign-off driver.
set ::timing_view 1
namespace eval model_check {
  variable kept {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis
    set_timing_derate set_false_path set_multicycle_path set_max_delay set_min_delay
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_propagated_clock set_units set_operating_conditions set_wire_load_model
    set_wire_load_mode set_logic_zero set_logic_one
  }
  variable filtered {set_load set_driving_cell set_input_transition}
  variable port_clocks [dict create]
  variable budget_clocks [dict create]
}

proc model_check::clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc model_check::filtered_command {command args} {
  set objects [lindex $args end]
  set options [lrange $args 0 end-1]
  set clock_ports [clock_ports]
  set keep {}
  set dropped 0
  foreach object $objects {
    if {[catch {get_property $object direction} direction]} {
      set ports [get_ports -quiet $object]
      if {[llength $ports] != 1} {
        lappend keep $object
        continue
      }
      set object $ports
      set direction [get_property $object direction]
    }
    set name [get_full_name $object]
    if {$command eq "set_load" && $direction eq "input"} {
      incr dropped
    } elseif {$command ne "set_load" && $name in $clock_ports} {
      incr dropped
    } else {
      lappend keep $object
    }
  }
  if {[llength $keep]} {
    $command {*}$options $keep
  }
  return $dropped
}

proc model_check::port_delay {direction args} {
  variable port_clocks
  set clock ""
  set edge rise
  for {set index 0} {$index < [llength $args] - 2} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -clock_fall { set edge fall }
      -reference_pin { incr index }
    }
  }
  if {$clock eq ""} {
    error "set_${direction}_delay without -clock: $args"
  }
  foreach object [lindex $args end] {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports] != 1} {
      error "set_${direction}_delay names '$name', which is not one port"
    }
    set name [get_full_name $ports]
    set entry [list $clock $edge]
    if {![dict exists $port_clocks $name] || $entry ni [dict get $port_clocks $name]} {
      dict lappend port_clocks $name $entry
    }
  }
}

proc model_check::run_quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "$message $log"
  }
  if {[regexp -line {^.*Warning.*$} $log line]} {
    error $line
  }
  return $message
}

proc model_check::read_comparison_sdc {file skipped_sources} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  run_commands $text $file 1 $skipped_sources
}

proc model_check::run_commands {text file first skipped_sources} {
  variable kept
  variable filtered
  variable budget_clocks

  set command ""
  set number [expr {$first - 1}]
  foreach line [split $text "\n"] {
    incr number
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} continue
    if {$command eq ""} {
      set start $number
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {![regexp {^(\S+)} $text -> word]} continue
    set where "$file:$start"

    if {$word in $kept && $::role eq "model" && [regexp {\[\s*get_(pins|cells|nets|lib_cells)\M} $text]} {
      # Objects inside the level are not part of its model, which must
      # already hold the effect of such a constraint.
      puts "model_check: $where: $word on objects inside the level left out"
    } elseif {$word in $kept} {
      run_quietly $text
    } elseif {$word in $filtered} {
      set dropped [run_quietly "::model_check::filtered_command $text"]
      if {$dropped} {
        puts "model_check: $where: $word left out on $dropped ports"
      }
    } elseif {$word in {set_input_delay set_output_delay}} {
      foreach {variable clock} $budget_clocks {
        set text [string map [list "\{*\}\$$variable" "-clock $clock"] $text]
      }
      set direction [string range $word 4 end-6]
      run_quietly "::model_check::port_delay $direction [string range $text [string length $word] end]"
    } elseif {$word eq "source"} {
      set target [lindex $text 1]
      if {$target ni $skipped_sources} {
        error "$where: sources $target, which the check does not read"
      }
    } elseif {$word eq "set"} {
      # A budget variable comes from the sign-off helper, which is not
      # read. Its argument is the clock that the budgets count from.
      if {[regexp {^set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]$} $text -> variable clock]} {
        if {![llength [get_clocks -quiet $clock]]} {
          error "$where: budget against '$clock', which is no clock"
        }
        dict set budget_clocks $variable $clock
      } else {
        run_quietly $text
      }
    } elseif {$word eq "if"} {
      # The branch taken is read command by command like the rest
      set words [lrange $text 1 end]
      while {[llength $words]} {
        if {[llength $words] == 1} {
          set body [lindex $words 0]
          set words {}
          run_commands $body $file $start $skipped_sources
          break
        }
        set words [lassign $words condition body]
        if {$body eq "then"} {
          set words [lassign $words body]
        }
        if {[uplevel #0 [list expr $condition]]} {
          run_commands $body $file $start $skipped_sources
          break
        }
        set next [lindex $words 0]
        if {$next eq "else"} {
          set words [lrange $words 1 end]
        } elseif {$next eq "elseif"} {
          set words [lrange $words 1 end]
        } elseif {[llength $words]} {
          error "$where: cannot read the if command"
        }
      }
    } else {
      error "$where: '$word' is not a command the check knows"
    }
  }
  if {$command ne ""} {
    error "$file: incomplete command at the end"
  }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set role       [setting MODEL_CHECK_ROLE]
set level      [setting MODEL_CHECK_LEVEL]
set corner     [setting MODEL_CHECK_CORNER]
set sdc        [setting MODEL_CHECK_SDC]
set model      [setting MODEL_CHECK_MODEL]
set output     [setting MODEL_CHECK_OUTPUT]
set clock_slew [setting MODEL_CHECK_CLOCK_SLEW 0]
set skipped_sources [setting MODEL_CHECK_SKIP_SOURCE /opt/signoff/sdc.tcl]

if {$role ni {reference model}} {
  error "MODEL_CHECK_ROLE must be reference or model, not '$role'"
}
if {$level ni {vcvt_tile vcvt}} {
  error "MODEL_CHECK_LEVEL must be vcvt_tile or vcvt, not '$level'"
}
if {$corner ni {SS TT FF}} {
  error "MODEL_CHECK_CORNER must be SS, TT or FF, not '$corner'"
}
if {![string is double -strict $clock_slew]} {
  error "MODEL_CHECK_CLOCK_SLEW '$clock_slew' is not a number"
}
need_file MODEL_CHECK_SDC $sdc
if {$output eq ""} {
  error "missing input: MODEL_CHECK_OUTPUT is not set"
}
sta::set_thread_count [setting MODEL_CHECK_THREADS 2]

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
source scripts/kit_liberty.tcl
read_kit_liberty $corner

if {$level eq "vcvt"} {
  set sram_liberty [setting MODEL_CHECK_SRAM_LIBERTY build/sram/fakeregfile_128x64.lib]
  set tile_model [setting MODEL_CHECK_TILE_MODEL build/vcvt_tile/vcvt_tile_func_[string tolower $corner].lib]
  need_file MODEL_CHECK_SRAM_LIBERTY $sram_liberty
  need_file MODEL_CHECK_TILE_MODEL $tile_model
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
proc link_quietly {top} {
  sta::redirect_string_begin
  set failed [catch {link_design $top} message]
  set log [sta::redirect_string_end]
  if {$failed || !$message} {
    error "link_design $top failed: $message $log"
  }
  foreach line [split $log "\n"] {
    if {[regexp {module (\S+) not found} $line -> module]} {
      if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
        error "link: $line"
      }
    }
  }
}

if {$role eq "reference"} {
  set netlist [setting MODEL_CHECK_NETLIST build/$level/final.v]
  set spef    [setting MODEL_CHECK_SPEF build/$level/final.spef]
  need_file MODEL_CHECK_NETLIST $netlist
  need_file MODEL_CHECK_SPEF $spef
  if {$level eq "vcvt"} {
    read_liberty $sram_liberty
    read_liberty $tile_model
  }
  read_verilog $netlist
  link_quietly $level
  if {$level eq "vcvt"} {
    foreach instance [get_cells -hierarchical -filter "ref_name == vcvt_tile"] {
      if {[get_property $instance is_hierarchical]} {
        error "[get_full_name $instance] is linked to a netlist, not to the tile's model"
      }
    }
  }
  read_spef $spef
  puts "model_check: reference $netlist with $spef"
} else {
  need_file MODEL_CHECK_MODEL $model
  set handle [open $model r]
  set head [read $handle 4096]
  close $handle
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> model_library]} {
    error "$model: no library name in its first lines"
  }
  read_liberty $model
  set cells [get_lib_cells -quiet $model_library/*]
  if {[llength $cells] != 1} {
    error "$model: library $model_library holds [llength $cells] cells, not one"
  }
  set cell_name [get_name $cells]
  if {$cell_name ne $level} {
    error "$model: cell $cell_name is not $level"
  }

  # Wrapper with one port for each pin of the model
  set declarations {}
  set connections {}
  set names {}
  set iterator [$cells liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
    set name [get_name $port]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
      error "$model: pin '$name' cannot be a plain Verilog name"
    }
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output inout}} {
      error "$model: pin $name has direction $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        lappend bits [get_name [$members next]]
      }
      $members finish
      if {![regexp {\[(\d+)\]$} [lindex $bits 0] -> first] ||
          ![regexp {\[(\d+)\]$} [lindex $bits end] -> last]} {
        error "$model: bus $name has bits [lindex $bits 0] to [lindex $bits end]"
      }
      set range "\[$first:$last\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish

  set wrapper [file rootname $output].v
  set handle [open $wrapper w]
  puts $handle "// Written by scripts/model_check.tcl around $model"
  puts $handle "module model_check_wrapper ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $cell_name u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_quietly model_check_wrapper
  puts "model_check: model $model, cell $cell_name, [llength $names] pins"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
model_check::read_comparison_sdc $sdc $skipped_sources

# In shift mode both sessions move the enable's constant from the port to
# its loads other than the clock gates, as the shift views are written,
# since OpenSTA closes a kit clock gate whose SE is held at 1
if {[string match *_shift.sdc $sdc]} {
  source flow/common/shift_case.tcl
  shift_case scan_en 1
}

set clock_ports [model_check::clock_ports]
set_propagated_clock [all_clocks]
foreach name $clock_ports {
  set_input_transition $clock_slew [get_ports $name]
}

set unclocked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {![dict exists $model_check::port_clocks $name]} {
    lappend unclocked $name
    continue
  }
  set direction [get_property $port direction]
  set add ""
  foreach entry [dict get $model_check::port_clocks $name] {
    lassign $entry clock edge
    set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock {*}$fall {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$fall {*}$add $port
    }
    set add -add_delay
  }
}

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------
set records {}
proc record {kind name edge value} {
  lappend ::records [join [list $kind $name $edge [value_or_none $value]] "\t"]
}

# A model pin without a budget is judged by the comparison, which also
# knows whether the netlist has that port.
foreach name $unclocked {
  lappend records "[expr {$role eq "reference" ? "unclocked" : "no_budget"}]\t$name\t-\t-"
}

# Net capacitance reads zero until the timing is brought up to date
sta::worst_slack -max
set scene [sta::cmd_scene]

# Every driver with a load must carry the SPEF's parasitics
proc dangling {name} {
  if {[catch {set pin [get_pins $name]}] || [llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}

if {$role eq "reference"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set section 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
      set section 1
    } elseif {$section && [regexp {^ (\S+)} $line -> name] && ![dangling $name]} {
      lappend unannotated $name
    }
  }
  puts "model_check: [llength $unannotated] loaded drivers without full parasitics"
  if {[llength $unannotated]} {
    error "drivers without parasitics from the SPEF: [lrange $unannotated 0 4]"
  }
}
# A port bounded only by set_max_delay -ignore_clock_latency (an
# asynchronous reset into its synchronizer) has no check that a model can
# carry. The reference must end every path from it on that bound, and the
# model must hold no check there.
set path_delay_ports [setting MODEL_CHECK_PATH_DELAY_PORTS ""]
proc path_delay_port {port} {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {$::role eq "model"} {
    foreach timing [liberty_timing $::model] {
      if {[dict get $timing pin] eq $name} {
        error "$name is bounded by a path delay alone, but the model holds a [dict get $timing timing_type] arc there"
      }
    }
    return
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "$name: no path from it in the reference"
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      error "$name: a path from it ends on [get_full_name [$end pin]] without its path delay"
    }
  }
  puts "model_check: $name bounded by its path delay alone, slack [value_or_none [get_property $pin slack_max_rise]] ps, no check compared"
}

# The shift enable is held for the whole mode, so neither side may time it
set held_ports {}
if {[string match *_shift.sdc $sdc]} {
  set held_ports scan_en
}
proc held_port {port} {
  set name [get_full_name $port]
  if {$::role eq "model"} {
    foreach timing [liberty_timing $::model] {
      if {[dict get $timing pin] eq $name} {
        error "$name is held in this mode, but the model holds a [dict get $timing timing_type] arc there"
      }
    }
    return
  }
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      if {[finite [get_property $pin slack_${side}_$edge]]} {
        error "$name is held in this mode, but the reference times a path from it"
      }
    }
  }
  puts "model_check: $name held in this mode, untimed on both sides"
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  if {$name in $clock_ports} {
    lappend records "port\t$name\tclock\t-"
  } else {
    lappend records "port\t$name\t$direction\t-"
  }
  if {$direction eq "input"} {
    set net [[$pin term] net]
    if {$net eq "NULL"} {
      record cap $name - none
    } else {
      record cap $name - [sta::format_capacitance [$net capacitance $scene max] 6]
    }
    if {$name in $clock_ports} continue
    if {$name in $path_delay_ports} {
      path_delay_port $port
      continue
    }
    if {$name in $held_ports} {
      held_port $port
      continue
    }
    foreach edge {rise fall} {
      record setup $name $edge [get_property $pin slack_max_$edge]
      record hold  $name $edge [get_property $pin slack_min_$edge]
    }
  } elseif {$direction eq "output"} {
    foreach edge {rise fall} {
      record out_max   $name $edge [get_property $pin arrival_max_$edge]
      record out_min   $name $edge [get_property $pin arrival_min_$edge]
      record out_setup $name $edge [get_property $pin slack_max_$edge]
      record out_hold  $name $edge [get_property $pin slack_min_$edge]
    }
  }
}

# Clock-tree paths. In the reference these are the earliest and latest
# arrivals at every register and macro clock pin, a macro's own clock-tree
# path added as OpenSTA reads it. In the model they are the model's clock
# pin arrival plus its clock-tree path, as report_clock_latency gives them.
proc clock_latency_report {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clocks [get_clocks $clock] -digits 3
  return [sta::redirect_string_end]
}

proc internal_latencies {file} {
  set result [dict create]
  foreach timing [liberty_timing $file] {
      set type [dict get $timing timing_type]
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set side [string range $type 0 2]
        dict set result [dict get $timing pin] $side rise [lindex [dict get $timing table cell_rise] 0]
        dict set result [dict get $timing pin] $side fall [lindex [dict get $timing table cell_fall] 0]
    }
  }
  return $result
}

proc clock_sinks {} {
  set sinks [sta::all_registers -clock_pins]
  set macros [concat [get_cells -quiet -hierarchical -filter "is_macro == 1"] \
    [get_cells -quiet -hierarchical -filter "is_memory == 1"]]
  foreach instance $macros {
    foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Arrivals count from the clock's edge at its port, a falling one included
proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

proc tree_extremes {suffix} {
  set internal {}
  if {$::level eq "vcvt"} {
    set internal [internal_latencies $::tile_model]
  }
  set seen [dict create]
  foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set port [get_property $pin lib_pin_name]
    foreach clock [get_property $pin clocks] {
      set clock [get_property $clock name]
      foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {![finite $early] || ![finite $late]} continue
        set offset [edge_time $clock $edge]
        set early [expr {$early - $offset}]
        set late  [expr {$late - $offset}]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "vcvt_tile"} {
          set early [expr {$early + [dict get $internal $port min $edge]}]
          set late  [expr {$late  + [dict get $internal $port max $edge]}]
        }
        set key $clock,$edge
        if {![info exists low($key)] || $early < $low($key)} {
          set low($key) $early
          set low_pin($key) $name
        }
        if {![info exists high($key)] || $late > $high($key)} {
          set high($key) $late
          set high_pin($key) $name
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set clock [get_property $clock name]
    foreach edge {rise fall} {
      set key $clock,$edge
      if {![info exists low($key)]} {
        record tree_min$suffix $clock $edge none
        record tree_max$suffix $clock $edge none
        continue
      }
      record tree_min$suffix $clock $edge $low($key)
      record tree_max$suffix $clock $edge $high($key)
      puts [format "model_check: %-8s %-4s %-8s earliest %8.1f at %s, latest %8.1f at %s" \
        $clock $edge $suffix $low($key) $low_pin($key) $high($key) $high_pin($key)]
    }
  }
}

proc model_tree {suffix} {
  foreach clock [all_clocks] {
    set clock [get_property $clock name]
    set text [clock_latency_report $clock]
    puts $text
    set found 0
    foreach {header edge} {{rise -> rise} rise {fall -> fall} fall} {
      set start [string first $header $text]
      if {$start < 0} continue
      if {[regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} [string range $text $start end] -> low high]} {
        record tree_min$suffix $clock $edge $low
        record tree_max$suffix $clock $edge $high
        incr found
      }
    }
    if {$found != 2} {
      error "report_clock_latency of $clock gave $found of its two edges"
    }
  }
}

if {$role eq "reference"} {
  foreach clock [all_clocks] {
    puts [clock_latency_report [get_property $clock name]]
  }
  tree_extremes ""
  unset_timing_derate
  sta::worst_slack -max
  tree_extremes _nominal
} else {
  model_tree ""
  unset_timing_derate
  sta::worst_slack -max
  model_tree _nominal

  # Arrivals without derates show whether OpenSTA derates the model's arcs
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      record out_max_nominal [get_full_name $port] $edge [get_property $pin arrival_max_$edge]
      record out_min_nominal [get_full_name $port] $edge [get_property $pin arrival_min_$edge]
    }
  }

  # Raw tables of the model for the max and min order
  foreach timing [liberty_timing $model] {
    set type [dict get $timing timing_type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      foreach {table edge} {cell_rise rise cell_fall fall} {
        record liberty_[string range $type 0 2]_tree [dict get $timing pin] $edge \
          [lindex [dict get $timing table $table] 0]
      }
    }
  }
}

set handle [open $output.tmp w]
puts $handle [join $records "\n"]
close $handle
file rename -force $output.tmp $output
puts "model_check: [llength $records] records in $output"
exit 0
