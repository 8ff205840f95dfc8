# =============================================================================
# handoff_sdc.tcl
# Plain hand-off SDC of one mode at one corner
# =============================================================================
#
# HANDOFF_LEVEL=vcvt HANDOFF_CORNER=FF HANDOFF_SDC=constraints/vcvt_func.sdc \
#   HANDOFF_NETLIST=build/vcvt/final.v HANDOFF_SPEF=build/vcvt/final.spef \
#   HANDOFF_MACRO_LEFS="..." HANDOFF_MACRO_LIBERTY="..." \
#   HANDOFF_REFERENCE_OUT=build/handoff/vcvt/vcvt_func_ff.sdc \
#   openroad -no_init -exit scripts/handoff_sdc.tcl
#
# HANDOFF_REFERENCE_OUT takes the budgets against the reference register's
# clock pin, HANDOFF_LATENCY_OUT the same budgets as delays from the clock
# port, and HANDOFF_BUDGETS one line a port budget for the datasheet. A
# shift SDC holds its scan enable (HANDOFF_SHIFT_ENABLE, scan_en) on its
# loads in the plain file.

source scripts/handoff_open.tcl

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set level         [handoff_setting HANDOFF_LEVEL]
set corner        [handoff_setting HANDOFF_CORNER]
set mode_sdc      [handoff_setting HANDOFF_SDC]
set netlist       [handoff_setting HANDOFF_NETLIST]
set spef          [handoff_setting HANDOFF_SPEF]
set reference_out [expr {[info exists ::env(HANDOFF_REFERENCE_OUT)] ? $::env(HANDOFF_REFERENCE_OUT) : ""}]
set macro_lefs    [expr {[info exists ::env(HANDOFF_MACRO_LEFS)] ? $::env(HANDOFF_MACRO_LEFS) : ""}]
set macro_liberty [expr {[info exists ::env(HANDOFF_MACRO_LIBERTY)] ? $::env(HANDOFF_MACRO_LIBERTY) : ""}]
set budgets_out   [expr {[info exists ::env(HANDOFF_BUDGETS)] ? $::env(HANDOFF_BUDGETS) : ""}]
set latency_out   [expr {[info exists ::env(HANDOFF_LATENCY_OUT)] ? $::env(HANDOFF_LATENCY_OUT) : ""}]
handoff_need_file $mode_sdc
if {$reference_out eq "" && $latency_out eq ""} {
  error "missing input: neither HANDOFF_REFERENCE_OUT nor HANDOFF_LATENCY_OUT is set"
}

handoff_open $level $corner $netlist $spef $macro_lefs $macro_liberty

# -----------------------------------------------------------------------------
# Mode SDC as sign-off reads it
# -----------------------------------------------------------------------------
# Each SDC command is traced with its words after substitution, so that
# object lists and the helper's reference pins can be written by name. The
# Tcl around the commands (variables, the helper, conditions) is not written.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_case_analysis set_driving_cell set_drive set_load set_input_transition
  set_timing_derate set_input_delay set_output_delay set_false_path
  set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_ideal_network
  group_path set_units set_min_pulse_width set_clock_gating_check
  set_logic_zero set_logic_one set_sense set_data_check set_max_time_borrow
  set_input_transition set_resistance set_port_fanout_number set_wire_load_model
  set_operating_conditions
}

# {line {{name words} ...}} for commands called from the mode SDC itself
set recorded [dict create]
set depth 0
set sdc_path [file normalize $mode_sdc]

proc sdc_line {} {
  set found ""
  for {set level 1} {$level <= [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq $::sdc_path} {
      set found [dict get $frame line]
    }
  }
  return $found
}

# While the scan enable's case is moved, the commands that move it are
# neither recorded nor refused. The moved form is written as a whole.
set moving 0

proc record_enter {command operation} {
  if {$::moving} return
  if {[incr ::depth] > 1} return
  set line [sdc_line]
  if {$line eq ""} {
    error "[lindex $command 0] called from outside $::mode_sdc"
  }
  dict lappend ::recorded $line [list [namespace tail [lindex $command 0]] [lrange $command 1 end]]
}

proc record_leave {command code result operation} {
  if {$::moving} return
  incr ::depth -1
}

# The shift reader replaces the global set_case_analysis while it reads, so
# the command is traced at its origin as well.
set traced {}
foreach name [lsort -unique $sdc_commands] {
  if {[info commands ::$name] ne ""} {
    lappend traced ::$name
  }
}
lappend traced [namespace origin ::set_case_analysis]
foreach name $traced {
  trace add execution $name enter record_enter
  trace add execution $name leave record_leave
}

# A constraint taken back cannot be written as a list of commands, so any
# unset or remove command stops the script.
proc refuse_enter {command operation} {
  if {$::moving} return
  error "[lindex $command 0] called while reading $::mode_sdc, which a plain SDC cannot express"
}
set refused [concat [info commands ::unset_*] [info commands ::remove_*] [info commands ::reset_*]]
foreach name $refused {
  trace add execution $name enter refuse_enter
}

# Shift mode: the case on the scan enable moves to its loads as the SDC
# sets it (flow/common/shift_case.tcl), so that the helper picks its
# reference register with every gated register clocked, as flat timing
# does. The case recorded on the port is replaced by the moved form.
set mode [file rootname [file tail $mode_sdc]]
set shift_enable [expr {[string match *_shift $mode] ? "scan_en" : ""}]
if {[info exists ::env(HANDOFF_SHIFT_ENABLE)]} {
  set shift_enable $::env(HANDOFF_SHIFT_ENABLE)
}
set moved [dict create]
if {$shift_enable ne ""} {
  source flow/common/shift_case.tcl
  rename ::shift_case ::shift_case_unrecorded
  proc ::shift_case {port {value 1}} {
    set line [sdc_line]
    if {$line eq ""} {
      error "shift_case called from outside $::mode_sdc"
    }
    set calls [dict get $::recorded $line]
    set last [lindex $calls end]
    if {[lindex $last 0] ne "set_case_analysis"
        || [lsearch -exact [lmap object [lindex $last 1 1] { get_full_name $object }] $port] < 0} {
      error "line $line of $::mode_sdc: the case on $port was not recorded"
    }
    dict set ::recorded $line [lrange $calls 0 end-1]
    set ::moving 1
    set failed [catch {shift_case_unrecorded $port $value} result options]
    set ::moving 0
    if {$failed} {
      return -options $options $result
    }
    dict lappend ::moved $line [list $port $value {*}$result]
    return $result
  }
}

# The sign-off command times the routed tree. The file is sourced rather
# than read with read_sdc, which evaluates it without line numbers.
set ::clock_tree_built 1
sta::redirect_string_begin
if {$shift_enable ne ""} {
  rename ::read_sdc ::read_sdc_unsourced
  proc ::read_sdc {file} {
    uplevel #0 [list source $file]
  }
  set failed [catch {read_shift_sdc $mode_sdc $shift_enable} message]
  rename ::read_sdc {}
  rename ::read_sdc_unsourced ::read_sdc
} else {
  set failed [catch {uplevel #0 [list source $mode_sdc]} message]
}
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  error "$mode_sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $sdc_log line]} {
  error "$mode_sdc: $line"
}

foreach name $traced {
  if {[info commands $name] ne ""} {
    trace remove execution $name enter record_enter
    trace remove execution $name leave record_leave
  }
}
foreach name $refused {
  trace remove execution $name enter refuse_enter
}

# Items: {text LINE}, {command NAME WORDS} or {moved PORT VALUE HELD GATES},
# in the order of the file
set handle [open $mode_sdc r]
set lines [split [read $handle] "\n"]
close $handle

set items {}
set banner 1
set number 0
foreach line $lines {
  incr number
  set trimmed [string trim $line]

  # The mode file's own banner gives way to the generated one
  if {$banner} {
    if {$trimmed eq ""} { set banner 0 }
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
    set banner 0
  }

  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend items [list text $trimmed]
  }

  # A condition is not written, nor the comment on it. Its commands, the
  # branch taken outside a timing view, stand alone.
  if {[regexp {^if\M} $trimmed]} {
    while {[llength $items] && [lindex $items end 0] eq "text"
           && [regexp {^#\s*\w} [lindex $items end 1]]} {
      set items [lrange $items 0 end-1]
    }
  }

  if {[dict exists $recorded $number]} {
    foreach call [dict get $recorded $number] {
      lappend items [list command {*}$call]
    }
    dict unset recorded $number
  }
  if {[dict exists $moved $number]} {
    foreach case [dict get $moved $number] {
      lappend items [list moved {*}$case]
    }
    dict unset moved $number
  }
}
if {[dict size $recorded] || [dict size $moved]} {
  error "commands at lines [dict keys $recorded] [dict keys $moved] of $mode_sdc were not placed"
}

# -----------------------------------------------------------------------------
# Objects by name
# -----------------------------------------------------------------------------
proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

# A word that holds objects, written as a query by name, or "" for a value
proc object_query {word} {
  if {[catch {llength $word} count] || !$count} {
    return ""
  }
  set types {}
  foreach object $word {
    set type [object_type $object]
    if {$type eq ""} {
      return ""
    }
    if {$type ni $types} { lappend types $type }
  }
  if {[llength $types] != 1} {
    error "a list mixes object types ($types): $word"
  }
  set names {}
  switch [lindex $types 0] {
    Port     { set query get_ports;     foreach object $word { lappend names [get_full_name $object] } }
    Pin      { set query get_pins;      foreach object $word { lappend names [get_full_name $object] } }
    Instance { set query get_cells;     foreach object $word { lappend names [get_full_name $object] } }
    Net      { set query get_nets;      foreach object $word { lappend names [get_full_name $object] } }
    Clock    { set query get_clocks;    foreach object $word { lappend names [get_name $object] } }
    LibertyCell {
      set query get_lib_cells
      foreach object $word { lappend names [[$object liberty_library] name]/[$object name] }
    }
    default  { error "no query for objects of type [lindex $types 0]" }
  }
  set names [lsort -dictionary -unique $names]
  foreach name $names {
    if {[regexp {[{}\s\\*?]} $name]} {
      error "object name cannot be written plainly: $name"
    }
  }
  return [list $query $names]
}

# One command, wrapped below 100 columns between names
proc command_text {name words} {
  set tokens [list $name]
  foreach word $words {
    set query [object_query $word]
    if {$query ne ""} {
      lassign $query command names
      set names [lreplace $names 0 0 "\[$command \{[lindex $names 0]"]
      lset names end "[lindex $names end]\}\]"
      lappend tokens {*}$names
    } elseif {[regexp {^[-+\w.]+$} $word]} {
      lappend tokens $word
    } elseif {![regexp {[{}\\]} $word]} {
      lappend tokens "\{$word\}"
    } else {
      error "value cannot be written plainly: $word"
    }
  }
  set lines {}
  set line ""
  foreach token $tokens {
    if {$line ne "" && [string length $line] + [string length $token] > 96} {
      lappend lines $line
      set line "   "
    }
    append line [expr {$line eq "" || $line eq "   " ? "" : " "}] $token
  }
  lappend lines $line
  return [join $lines " \\\n"]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Flags of set_input_delay and set_output_delay that take a value
set valued_flags {-clock -reference_pin}

# {flags {flag value ...} switches {...} delay D objects O}
proc delay_parts {words} {
  set flags {}
  set switches {}
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $::valued_flags} {
      dict set flags $word [lindex $words [incr i]]
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      lappend switches $word
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "expected a delay and an object list, found: $positional"
  }
  return [dict create flags $flags switches $switches delay [lindex $positional 0] objects [lindex $positional 1]]
}

# Early and late rising clock arrival at a pin, from the ideal edge at the
# clock's source
proc pin_latency {pin clock} {
  set edge [$clock time rise]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late  [expr {[get_property $pin arrival_max_rise] - $edge}]
  if {abs($early) > 1e9 || abs($late) > 1e9} {
    error "[get_full_name $pin] has no rising arrival of [get_name $clock]"
  }
  return [list $early $late]
}

# The same budget from the ideal edge at the clock port. OpenSTA adds the
# reference pin's late clock arrival to a -max delay and its early arrival
# to a -min delay, for outputs as for inputs, and credits no common clock
# path (measured on the final databases).
proc port_edge_delay {command side delay early late} {
  set latency [expr {$side eq "max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    return [expr {$delay + $latency}]
  }
  return [expr {$delay - $latency}]
}

# Whole port lists by name, so that the datasheet can say "every input"
proc ports_label {names} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set inputs [lmap port [all_inputs] { set name [get_full_name $port]; if {$name in $clocks} continue; set name }]
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  set names [lsort -dictionary -unique $names]
  if {$names eq [lsort -dictionary -unique $inputs]} {
    return "every input except [join [lsort $clocks] {, }]"
  }
  if {$names eq [lsort -dictionary -unique $outputs]} {
    return "every output"
  }

  # A long list that shares a prefix is named by its pattern
  set label [bus_label $names]
  if {[string length $label] > 60 && [regexp {^([a-z]+_)} [lindex $names 0] -> prefix]} {
    set matching [lsearch -all -inline -glob [concat $inputs $outputs] $prefix*]
    set missing [lmap name $matching { if {$name in $names} continue; set name }]
    set others [lmap name $names { if {[string match $prefix* $name]} continue; set name }]
    if {![llength $others] && [llength $missing] <= 2} {
      set label "$prefix*"
      if {[llength $missing]} {
        append label " except [join [lsort -dictionary $missing] {, }]"
      }
    }
  }
  return $label
}

proc bus_label {names} {
  set buses {}
  set order {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $buses $base]} { lappend order $base }
      dict lappend buses $base $index
    } else {
      lappend order $name
    }
  }
  set labels {}
  foreach base $order {
    if {![dict exists $buses $base]} {
      lappend labels $base
      continue
    }
    set indices [lsort -integer [dict get $buses $base]]
    set first [lindex $indices 0]
    set last $first
    set runs {}
    foreach index [lrange $indices 1 end] {
      if {$index == $last + 1} {
        set last $index
        continue
      }
      lappend runs [expr {$first == $last ? "$first" : "$last:$first"}]
      set first $index
      set last $index
    }
    lappend runs [expr {$first == $last ? "$first" : "$last:$first"}]
    foreach run [lreverse $runs] {
      lappend labels "$base\[$run\]"
    }
  }
  return [join $labels " "]
}

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
set lower [string tolower $corner]
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} { lappend propagated $clock }
}

set reference {}
set budget_lines {}
set last_clock_line -1
for {set i 0} {$i < [llength $items]} {incr i} {
  if {[lindex $items $i 0] eq "command" && [lindex $items $i 1] eq "create_clock"} {
    set last_clock_line $i
  }
}

proc header {file style} {
  global level corner mode mode_sdc netlist spef
  set rule [string repeat = 77]
  set title [expr {$level eq "vcvt" ? "Top-level" : "Lane tile"}]
  set what [expr {[string match *shift* $mode] ? "scan shift mode" : "functional mode"}]
  set text "# $rule\n# [file tail $file]\n# $title hand-off constraints, $what, $corner\n# $rule\n"
  append text "# Generated by scripts/handoff_sdc.tcl from $mode_sdc\n"
  append text "# on $netlist and $spef at the $corner corner.\n"
  append text "# Regenerate it rather than editing it.\n"
  if {$style eq "latency"} {
    append text "# Every port budget is written from the ideal edge at the clock port, as\n"
    append text "# the budget plus the clock latency of its reference register.\n"
  }
  return "$text\n"
}

set texts [dict create reference [header $reference_out reference] latency [header $latency_out latency]]
set blank 1
set comment_label ""
set in_comment 0
set after_rule 0
for {set i 0} {$i < [llength $items]} {incr i} {
  set item [lindex $items $i]
  switch [lindex $item 0] {
    text {
      set line [lindex $item 1]
      if {[string trim $line] eq ""} {
        set in_comment 0
        if {$blank || $after_rule} continue
        set blank 1
      } else {
        set blank 0
        if {![regexp {^# [-=]+$} $line] && [regexp {^#\s*(.*)$} $line -> words] && !$in_comment} {
          set comment_label $words
        }
        set in_comment 1
      }
      set after_rule [regexp {^# -+$} $line]
      foreach style {reference latency} { dict append texts $style "$line\n" }
    }
    dropped {}
    moved {
      lassign $item - port value held gates
      set blank 0
      set in_comment 0
      set after_rule 0
      set text "# The case is set on the loads of $port rather than on the port. With SE\n"
      append text "# held, OpenSTA passes no rising edge through the kit's clock gates, so\n"
      append text "# their SE pins are left free and cut from timing instead.\n"
      append text "[command_text set_case_analysis [list $value $held]]\n"
      if {[llength $gates]} {
        append text "[command_text set_false_path [list -to $gates -comment \
          {scan enable is held in shift, gate SE pins free only to pass the clock}]]\n"
      }
      foreach style {reference latency} { dict append texts $style $text }
    }
    command {
      lassign $item - name words
      set blank 0
      set in_comment 0
      set after_rule 0
      set texts_now [dict create reference [command_text $name $words] latency ""]

      if {$name in {set_input_delay set_output_delay}} {
        set parts [delay_parts $words]
        set flags [dict get $parts flags]
        set switches [dict get $parts switches]
        set clock [get_clocks [dict get $flags -clock]]
        set clock_name [get_name $clock]
        set delay [dict get $parts delay]
        set names [lindex [object_query [dict get $parts objects]] 1]
        set sides [lmap side {max min} { if {"-$side" in $switches || !("-max" in $switches || "-min" in $switches)} { set side } else continue }]
        if {"-clock_fall" in $switches} {
          error "$name on the falling clock edge is not written: $words"
        }

        set latency_lines {}
        if {[dict exists $flags -reference_pin]} {
          set pin [dict get $flags -reference_pin]
          set pin_name [get_full_name $pin]
          lassign [pin_latency $pin $clock] early late
          if {![dict exists $reference $clock_name]} {
            dict set reference $clock_name $pin_name
            dict append texts reference "# Budgets on $clock_name count from $pin_name,\n"
            dict append texts reference "# the register nearest the mean arrival of $clock_name at $corner.\n"
            dict append texts latency "# Budgets on $clock_name include the clock latency of $pin_name,\n"
            dict append texts latency "# the register nearest the mean arrival of $clock_name at $corner:\n"
            dict append texts latency "# [format %.3f $early] ps early, [format %.3f $late] ps late.\n"
          } elseif {[dict get $reference $clock_name] ne $pin_name} {
            error "two reference pins for $clock_name: [dict get $reference $clock_name] and $pin_name"
          }
          set plain_words [lsearch -all -inline -not -exact $switches -max]
          set plain_words [lsearch -all -inline -not -exact $plain_words -min]
          foreach side $sides {
            set value [port_edge_delay $name $side $delay $early $late]
            lappend latency_lines [command_text $name [concat -clock $clock $plain_words -$side [format %.3f $value] [list [dict get $parts objects]]]]
            lappend budget_lines [join [list $level $mode $corner $comment_label [ports_label $names] \
              [expr {$name eq "set_input_delay" ? "input" : "output"}] $clock_name $side $delay \
              $pin_name [format %.3f $early] [format %.3f $late] [format %.3f $value]] "\t"]
          }
        } else {
          if {![dict exists $reference $clock_name]} {
            dict set reference $clock_name -
            foreach style {reference latency} {
              dict append texts $style "# Budgets on $clock_name count from the ideal edge at its port, because the\n"
              dict append texts $style "# helper found no register that a rising edge of $clock_name reaches.\n"
            }
          } elseif {[dict get $reference $clock_name] ne "-"} {
            error "budgets on $clock_name both with and without a reference pin"
          }
          lappend latency_lines [dict get $texts_now reference]
          foreach side $sides {
            lappend budget_lines [join [list $level $mode $corner $comment_label [ports_label $names] \
              [expr {$name eq "set_input_delay" ? "input" : "output"}] $clock_name $side $delay \
              - 0.000 0.000 [format %.3f $delay]] "\t"]
          }
        }
        dict set texts_now latency [join $latency_lines "\n"]
      } else {
        dict set texts_now latency [dict get $texts_now reference]
      }

      foreach style {reference latency} { dict append texts $style "[dict get $texts_now $style]\n" }

      # Propagated clocks follow the last clock definition
      if {$i == $last_clock_line && [llength $propagated]} {
        foreach style {reference latency} {
          dict append texts $style "\n# The clock tree is routed, so every clock takes its propagated latency.\n"
          dict append texts $style "[command_text set_propagated_clock [list $propagated]]\n"
        }
      }
    }
  }
}

proc write_text {file text} {
  file mkdir [file dirname $file]
  set handle [open $file.tmp w]
  puts -nonewline $handle [string trimright $text "\n"]
  puts $handle ""
  close $handle
  file rename -force $file.tmp $file
}

if {$reference_out ne ""} {
  write_text $reference_out [dict get $texts reference]
  puts "handoff_sdc: wrote $reference_out"
}
if {$latency_out ne ""} {
  write_text $latency_out [dict get $texts latency]
  puts "handoff_sdc: wrote $latency_out"
}
if {$budgets_out ne ""} {
  write_text $budgets_out [join $budget_lines "\n"]
  puts "handoff_sdc: wrote $budgets_out"
}
dict for {clock pin} $reference {
  puts "handoff_sdc: $mode $corner $clock reference $pin"
}
