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

proc value_or_none {value {digits 3}} {
  if {[finite $value]} {
    return [format %.${digits}f $value]
  }
  return none
}

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
# Enough of the format for a written timing model. After comments are
# dropped and continuations joined, every line must be a group head, a
# closing brace, or a simple or complex attribute; anything else stops
# the check. The result holds the cell's pins in file order, each with
# its attributes and timing groups, and each table resolved against its
# template to variables, indices and rows of values.
proc liberty_numbers {text where} {
  set numbers {}
  foreach item [split [string map {\" ""} $text] ,] {
    set item [string trim $item]
    if {$item eq ""} continue
    if {![string is double -strict $item]} {
      error "$where: value '$item' is not a number"
    }
    lappend numbers $item
  }
  return $numbers
}

proc liberty_rows {text where} {
  set rows {}
  set quoted [regexp -all -inline {"[^"]*"} $text]
  if {![llength $quoted]} {
    set quoted [list $text]
  }
  foreach row $quoted {
    lappend rows [liberty_numbers $row $where]
  }
  return $rows
}

proc liberty_lines {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle

  # Comments give way to their line breaks, so that numbers stay right
  set clean ""
  set start 0
  while {[regexp -start $start -indices {/\*.*?\*/} $text span]} {
    lassign $span first last
    append clean [string range $text $start [expr {$first - 1}]]
    append clean [string repeat "\n" [regexp -all {\n} [string range $text $first $last]]]
    set start [expr {$last + 1}]
  }
  append clean [string range $text $start end]

  set lines {}
  set pending ""
  set number 0
  foreach line [split $clean "\n"] {
    incr number
    if {$pending eq ""} {
      set first $number
    }
    if {[regexp {^(.*)\\\s*$} $line -> body]} {
      append pending $body " "
      continue
    }
    append pending $line
    lappend lines $first [string trim $pending]
    set pending ""
  }
  if {$pending ne ""} {
    error "$file:$first: continuation at the end of the file"
  }
  return $lines
}

proc liberty_resolve {table templates where} {
  set template [dict get $table template]
  set values [dict get $table values]
  if {$template eq "scalar"} {
    if {[llength $values] != 1 || [llength [lindex $values 0]] != 1} {
      error "$where: scalar table holds [llength [join $values]] values"
    }
    return [dict create variables {} indices {} values $values]
  }
  if {![dict exists $templates $template]} {
    error "$where: template '$template' is not defined"
  }
  set variables {}
  set indices {}
  set layout [dict get $templates $template]
  foreach number {1 2 3} {
    if {![dict exists $layout variable_$number]} break
    lappend variables [dict get $layout variable_$number]
    if {[dict exists $table index_$number]} {
      lappend indices [dict get $table index_$number]
    } elseif {[dict exists $layout index_$number]} {
      lappend indices [dict get $layout index_$number]
    } else {
      error "$where: no index_$number for [lindex $variables end]"
    }
  }
  switch -- [llength $variables] {
    1 {
      set columns [llength [lindex $indices 0]]
      if {[llength $values] != 1 || [llength [lindex $values 0]] != $columns} {
        error "$where: table of $columns points holds [llength [join $values]] values"
      }
    }
    2 {
      set rows [llength [lindex $indices 0]]
      set columns [llength [lindex $indices 1]]
      if {[llength $values] != $rows} {
        error "$where: table of $rows rows holds [llength $values]"
      }
      foreach row $values {
        if {[llength $row] != $columns} {
          error "$where: row of [llength $row] values in a table of $columns columns"
        }
      }
    }
    default {
      error "$where: table over [llength $variables] variables"
    }
  }
  foreach axis $indices {
    set previous ""
    foreach point $axis {
      if {$previous ne "" && $point <= $previous} {
        error "$where: index $axis does not rise"
      }
      set previous $point
    }
  }
  return [dict create variables $variables indices $indices values $values]
}

proc liberty_read {file} {
  set templates [dict create]
  set units [dict create]
  set pins {}
  set stack {}
  set pin ""
  set timing ""
  set table ""
  set template ""
  set bus_direction ""
  foreach {number line} [liberty_lines $file] {
    if {$line eq ""} continue
    set where "$file:$number"
    set parent [lindex $stack end 0]

    if {[regexp {^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$} $line -> group argument]} {
      set argument [string trim $argument \"]
      set kind skip
      if {$group in {library cell} && $parent in [list {} library]} {
        set kind $group
      } elseif {$group eq "lu_table_template" && $parent eq "library"} {
        set kind template
        set template [dict create name $argument]
      } elseif {$group eq "bus" && $parent eq "cell"} {
        set kind bus
        set bus_direction ""
      } elseif {$group eq "pin" && $parent in {cell bus}} {
        set kind pin
        set pin [dict create name $argument timings {}]
        if {$parent eq "bus" && $bus_direction ne ""} {
          dict set pin direction $bus_direction
        }
      } elseif {$group eq "timing" && $parent eq "pin"} {
        set kind timing
        set timing [dict create tables {}]
      } elseif {$parent eq "timing"} {
        set kind table
        set table [dict create name $group template $argument]
      }
      lappend stack [list $kind $group]
      continue
    }

    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "$where: unbalanced brace"
      }
      set kind [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      switch -- $kind {
        template {
          dict set templates [dict get $template name] $template
        }
        pin {
          lappend pins $pin
          set pin ""
        }
        timing {
          dict set pin timings [concat [dict get $pin timings] [list $timing]]
          set timing ""
        }
        table {
          if {![dict exists $table values]} {
            error "$where: table [dict get $table name] without values"
          }
          dict set timing tables [dict get $table name] \
            [liberty_resolve $table $templates "$where ([dict get $pin name] [dict get $table name])"]
          set table ""
        }
      }
      continue
    }

    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> key value]} {
      set value [string trim $value \"]
      switch -- $parent {
        library   { dict set units $key $value }
        template  { dict set template $key $value }
        bus       { if {$key eq "direction"} { set bus_direction $value } }
        pin       { dict set pin $key $value }
        timing    { dict set timing $key $value }
        table     { error "$where: attribute $key inside a table" }
      }
      continue
    }

    if {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> key body]} {
      if {$parent eq "library" && $key eq "capacitive_load_unit"} {
        dict set units $key [string tolower [string map {" " "" \" ""} $body]]
      } elseif {$parent in {template table} && [regexp {^index_\d$} $key]} {
        set numbers [liberty_numbers $body $where]
        if {$parent eq "template"} {
          dict set template $key $numbers
        } else {
          dict set table $key $numbers
        }
      } elseif {$parent eq "table" && $key eq "values"} {
        dict set table values [liberty_rows $body $where]
      } elseif {$parent in {table timing pin}} {
        error "$where: cannot read '$line'"
      }
      continue
    }
    error "$where: cannot read '$line'"
  }
  if {[llength $stack]} {
    error "$file: [llength $stack] groups left open"
  }
  if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ps"} {
    error "$file: time_unit is not 1ps"
  }
  if {![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,ff"} {
    error "$file: capacitive_load_unit is not 1 fF"
  }
  return $pins
}

# The timing groups of a view, each with its pin, as a flat list
proc liberty_timing {pins} {
  set groups {}
  foreach pin $pins {
    foreach timing [dict get $pin timings] {
      lappend groups [dict merge $timing [dict create pin [dict get $pin name]]]
    }
  }
  return $groups
}

# Interpolation and extrapolation as a linear lookup table
proc table_fraction {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0.0}
  }
  set index 0
  while {$index < $count - 2 && $value > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  return [list $index [expr {($value - $low) / double($high - $low)}]]
}

proc table_value {table args} {
  set values [dict get $table values]
  set indices [dict get $table indices]
  if {[llength $indices] && [llength $args] != [llength $indices]} {
    error "table over [llength $indices] variables looked up at [llength $args] values"
  }
  switch -- [llength $indices] {
    0 {
      return [lindex $values 0 0]
    }
    1 {
      lassign [table_fraction [lindex $indices 0] [lindex $args 0]] index fraction
      set row [lindex $values 0]
      set low [lindex $row $index]
      set high [lindex $row [expr {min($index + 1, [llength $row] - 1)}]]
      return [expr {$low + $fraction * ($high - $low)}]
    }
    2 {
      lassign [table_fraction [lindex $indices 0] [lindex $args 0]] row row_fraction
      lassign [table_fraction [lindex $indices 1] [lindex $args 1]] column column_fraction
      set next_row [expr {min($row + 1, [llength $values] - 1)}]
      set next_column [expr {min($column + 1, [llength [lindex $values 0]] - 1)}]
      set corner00 [lindex $values $row $column]
      set corner01 [lindex $values $row $next_column]
      set corner10 [lindex $values $next_row $column]
      set corner11 [lindex $values $next_row $next_column]
      set low  [expr {$corner00 + $column_fraction * ($corner01 - $corner00)}]
      set high [expr {$corner10 + $column_fraction * ($corner11 - $corner10)}]
      return [expr {$low + $row_fraction * ($high - $low)}]
    }
  }
}

# -----------------------------------------------------------------------------
# Points of the view
# -----------------------------------------------------------------------------
# Every index of the view's tables goes into one of three axes: the slew
# at a clock pin, the slew at a data pin, and the external load at an
# output (index_2 less the pin's own capacitance). The check times every
# index point and the centre between each two.
namespace eval model_points {
  variable axes {
    check {related_pin_transition clock constrained_pin_transition data}
    tree  {input_net_transition clock}
    arc   {input_net_transition clock total_output_net_capacitance load}
  }
}

proc model_points::timing_class {type} {
  switch -glob -- $type {
    setup_* - hold_* { return check }
    min_clock_tree_path - max_clock_tree_path { return tree }
    rising_edge - falling_edge { return arc }
  }
  error "timing type $type is not one the check knows"
}

proc model_points::merge {values tolerance} {
  set merged {}
  foreach value [lsort -real $values] {
    if {![llength $merged] || $value - [lindex $merged end] > $tolerance} {
      lappend merged $value
    }
  }
  return $merged
}

proc model_points::view_axes {pins} {
  variable axes
  set found [dict create clock {} data {} load {}]
  foreach pin $pins {
    set capacitance 0.0
    if {[dict exists $pin capacitance]} {
      set capacitance [dict get $pin capacitance]
    }
    foreach timing [dict get $pin timings] {
      set type [dict get $timing timing_type]
      set known [dict get $axes [timing_class $type]]
      dict for {name table} [dict get $timing tables] {
        foreach variable [dict get $table variables] axis [dict get $table indices] {
          if {![dict exists $known $variable]} {
            error "[dict get $pin name]: $type table $name over $variable"
          }
          set kind [dict get $known $variable]
          foreach point $axis {
            if {$kind eq "load"} {
              set point [expr {$point - $capacitance}]
            }
            dict lappend found $kind $point
          }
        }
      }
    }
  }
  dict for {kind values} $found {
    dict set found $kind [merge $values [expr {$kind eq "load" ? 0.005 : 0.001}]]
  }
  return $found
}

proc model_points::with_centres {values} {
  set points {}
  set previous ""
  foreach value $values {
    if {$previous ne ""} {
      lappend points [expr {($previous + $value) / 2.0}]
    }
    lappend points $value
    set previous $value
  }
  return $points
}

proc model_points::label {value} {
  return [format %g [format %.4f $value]]
}

# Points of one axis: as given in the environment, or the view's indices
# and the centres between them
proc model_points::points {axes kind variable} {
  set given [setting $variable]
  if {$given ne ""} {
    foreach value $given {
      if {![string is double -strict $value] || $value < 0} {
        error "$variable: '$value' is not a slew or load"
      }
    }
    return $given
  }
  set indices [dict get $axes $kind]
  if {![llength $indices]} {
    error "the view has no $kind index, and $variable is not set"
  }
  return [with_centres $indices]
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
set role   [setting MODEL_CHECK_ROLE]
set task   [setting MODEL_CHECK_TASK all]
set part   [setting MODEL_CHECK_PART 1/1]
set level  [setting MODEL_CHECK_LEVEL]
set corner [setting MODEL_CHECK_CORNER]
set sdc    [setting MODEL_CHECK_SDC]
set model  [setting MODEL_CHECK_MODEL]
set output [setting MODEL_CHECK_OUTPUT]
set skipped_sources [setting MODEL_CHECK_SKIP_SOURCE /opt/signoff/sdc.tcl]

if {$role ni {reference model}} {
  error "MODEL_CHECK_ROLE must be reference or model, not '$role'"
}
if {$task ni {all grid loads}} {
  error "MODEL_CHECK_TASK must be all, grid or loads, not '$task'"
}
if {![regexp {^(\d+)/(\d+)$} $part -> part_number part_count] || $part_number < 1 || $part_number > $part_count} {
  error "MODEL_CHECK_PART '$part' is not k/n"
}
if {$level ni {vcvt_tile vcvt}} {
  error "MODEL_CHECK_LEVEL must be vcvt_tile or vcvt, not '$level'"
}
if {$corner ni {SS TT FF}} {
  error "MODEL_CHECK_CORNER must be SS, TT or FF, not '$corner'"
}
need_file MODEL_CHECK_SDC $sdc
need_file MODEL_CHECK_MODEL $model
if {$output eq ""} {
  error "missing input: MODEL_CHECK_OUTPUT is not set"
}
sta::set_thread_count [setting MODEL_CHECK_THREADS 2]
set started [clock seconds]

# Both sessions take their points from the view
set view [liberty_read $model]
set axes [model_points::view_axes $view]
set clock_points [model_points::points $axes clock MODEL_CHECK_CLOCK_SLEWS]
set data_points  [model_points::points $axes data MODEL_CHECK_DATA_SLEWS]
set load_points  [model_points::points $axes load MODEL_CHECK_LOADS]
set own_loads {}
if {$task eq "loads"} {
  foreach load $load_points index [lsearch -all $load_points *] {
    if {$index % $part_count == $part_number - 1} {
      lappend own_loads $load
    }
  }
} elseif {$task eq "all"} {
  set own_loads $load_points
}
puts "model_check: clock slews [lmap value $clock_points {model_points::label $value}] ps"
puts "model_check: data slews [lmap value $data_points {model_points::label $value}] ps"
puts "model_check: loads [lmap value $load_points {model_points::label $value}] fF,\
  this session [expr {[llength $own_loads] ? [lmap value $own_loads {model_points::label $value}] : "none"}]"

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

# The kit's own slew limit, for inputs that reach no check. Its pins
# carry it as max_transition; the file defaults differ, so they are not
# read.
proc kit_slew_limit {corner} {
  set limits {}
  foreach file [kit_liberty $corner {LVT RVT SLVT}] {
    if {[file readable $file]} {
      set handle [open $file r]
    } else {
      set handle [open [kit_dir]/lib/NLDM/[file tail $file].gz r]
      zlib push gunzip $handle
    }
    set head [read $handle 262144]
    close $handle
    set found [regexp -all -inline -line {^\s+max_transition\s*:\s*([0-9.]+)} $head]
    if {![llength $found]} {
      error "$file: no max_transition on the pins of its first cells"
    }
    foreach {- limit} $found {
      lappend limits $limit
    }
  }
  set limits [lsort -unique -real $limits]
  if {[llength $limits] != 1} {
    error "the kit's pins give slew limits $limits"
  }
  return [lindex $limits 0]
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

set data_ports {}
set unclocked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    lappend data_ports $port
  }
  if {![dict exists $model_check::port_clocks $name]} {
    lappend unclocked $name
    continue
  }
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

proc set_clock_slew {value} {
  foreach name $::clock_ports {
    set_input_transition $value [get_ports $name]
  }
}

proc set_data_slew {value} {
  if {[llength $::data_ports]} {
    set_input_transition $value $::data_ports
  }
}

# A load set after the session's first timing is timed wrongly against
# the SPEF until the SPEF is read again, so every later load point of a
# reference session reads it again. The model has no parasitics and
# times a later load as a fresh session does.
proc set_output_load {value first} {
  set_load $value [all_outputs]
  if {$::role eq "reference" && !$first} {
    read_spef $::spef
  }
}

set_clock_slew [lindex $clock_points 0]
set_data_slew [lindex $data_points 0]
if {[llength $own_loads]} {
  set_output_load [lindex $own_loads 0] 1
}

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------
set records {}
proc record {kind name edge point value {digits 3}} {
  lappend ::records [join [list $kind $name $edge $point [value_or_none $value $digits]] "\t"]
}
lappend records "session\t$task\t$part\t-\t-"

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
    foreach timing [liberty_timing $::view] {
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
    foreach timing [liberty_timing $::view] {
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

# Ports, pin capacitance and the inputs whose checks are compared
set checked_inputs {}
if {$task ne "loads"} {
  foreach name $unclocked {
    lappend records "[expr {$role eq "reference" ? "unclocked" : "no_budget"}]\t$name\t-\t-\t-"
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    lappend records "port\t$name\t[expr {$name in $clock_ports ? "clock" : $direction}]\t-\t-"
    if {$direction ne "input"} continue
    set net [[$pin term] net]
    if {$net eq "NULL"} {
      record cap $name - - none
    } else {
      record cap $name - - [sta::format_capacitance [$net capacitance $scene max] 6]
    }
    if {$name in $clock_ports} continue
    if {$name in $path_delay_ports} {
      path_delay_port $port
    } elseif {$name in $held_ports} {
      held_port $port
    } else {
      lappend checked_inputs $port
    }
  }
}

# Limits of every pin of the view and the values the format asks for: a
# data input its largest data slew, a clock pin its largest clock slew,
# an input without a check the kit's limit and an output its largest
# load index. An output without an arc takes the view's largest load
# plus its own capacitance, as its index would hold.
if {$role eq "model" && $task ne "loads"} {
  set clock_limit [dict create]
  set data_limit [dict create]
  set load_limit [dict create]
  foreach pin $view {
    set name [dict get $pin name]
    foreach timing [dict get $pin timings] {
      set class [model_points::timing_class [dict get $timing timing_type]]
      set related $name
      if {[dict exists $timing related_pin]} {
        set related [dict get $timing related_pin]
      }
      dict for {table_name table} [dict get $timing tables] {
        foreach variable [dict get $table variables] axis [dict get $table indices] {
          set kind [dict get [dict get $model_points::axes $class] $variable]
          set largest [lindex $axis end]
          switch -- $kind {
            clock { set target clock_limit; set key $related }
            data  { set target data_limit; set key $name }
            load  { set target load_limit; set key $name }
          }
          if {![dict exists [set $target] $key] || $largest > [dict get [set $target] $key]} {
            dict set $target $key $largest
          }
        }
      }
    }
  }
  set kit_limit [kit_slew_limit $corner]
  foreach pin $view {
    set name [dict get $pin name]
    set direction [expr {[dict exists $pin direction] ? [dict get $pin direction] : "none"}]
    if {$direction eq "input"} {
      if {[dict exists $pin clock] && [dict get $pin clock] eq "true"} {
        set rule [expr {[dict exists $clock_limit $name] ? [dict get $clock_limit $name] : $kit_limit}]
      } elseif {[dict exists $data_limit $name]} {
        set rule [dict get $data_limit $name]
      } else {
        set rule $kit_limit
      }
      set attribute max_transition
    } elseif {$direction eq "output"} {
      if {[dict exists $load_limit $name]} {
        set rule [dict get $load_limit $name]
      } elseif {[llength [dict get $axes load]] && [dict exists $pin capacitance]} {
        set rule [expr {[lindex [dict get $axes load] end] + [dict get $pin capacitance]}]
      } else {
        set rule none
      }
      set attribute max_capacitance
    } else {
      continue
    }
    set value [expr {[dict exists $pin $attribute] ? [dict get $pin $attribute] : "none"}]
    # At the view's own five decimals: at three, a limit and an index sum
    # that both read 23.1335 fF rounded to 23.134 and 23.133 (run P33).
    record $attribute $name - - $value 5
    record ${attribute}_rule $name - - $rule 5
  }
}

proc record_checks {point} {
  foreach port $::checked_inputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      record setup $name $edge $point [get_property $pin slack_max_$edge]
      record hold  $name $edge $point [get_property $pin slack_min_$edge]
    }
  }
}

# An output's transition is compared where an arc reaches it
proc record_outputs {point} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slew [expr {[finite $arrival] ? [get_property $pin slew_${side}_$edge] : "none"}]
        record out_$side      $name $edge $point $arrival
        record out_slew_$side $name $edge $point $slew
      }
      record out_setup $name $edge $point [get_property $pin slack_max_$edge]
      record out_hold  $name $edge $point [get_property $pin slack_min_$edge]
    }
  }
}

# -----------------------------------------------------------------------------
# Clock tree paths
# -----------------------------------------------------------------------------
# In the reference these are the earliest and latest arrivals at every
# register and macro clock pin, with each tile's own clock tree path from
# its view at the slew of that tile's clock pin. OpenSTA's latency report
# with internal latency is recorded beside them and must agree. The report
# gives only the extremes, so a tile's latency is held to it only where
# that tile is the earliest or latest sink. In the model they are the
# model's clock pin arrival plus its clock tree path, as
# report_clock_latency gives them.
proc clock_latency_report {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clocks [get_clocks $clock] -digits 3
  return [sta::redirect_string_end]
}

proc record_latency_report {prefix suffix clock point} {
  set text [clock_latency_report $clock]
  set found 0
  foreach {header edge} {{rise -> rise} rise {fall -> fall} fall} {
    set start [string first $header $text]
    if {$start < 0} continue
    if {[regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} [string range $text $start end] -> low high]} {
      record ${prefix}_min$suffix $clock $edge $point $low
      record ${prefix}_max$suffix $clock $edge $point $high
      incr found
    }
  }
  if {$found != 2} {
    error "report_clock_latency of $clock gave $found of its two edges"
  }
  return $text
}

# Clock tree path tables of a view, by pin, side and edge
proc tree_tables {pins} {
  set result [dict create]
  foreach timing [liberty_timing $pins] {
    set type [dict get $timing timing_type]
    if {$type ni {min_clock_tree_path max_clock_tree_path}} continue
    set side [string range $type 0 2]
    foreach {table edge} {cell_rise rise cell_fall fall} {
      if {![dict exists $timing tables $table]} {
        error "[dict get $timing pin]: $type without $table"
      }
      set variables [dict get $timing tables $table variables]
      if {[llength $variables] && $variables ne "input_net_transition"} {
        error "[dict get $timing pin]: $type $table over $variables"
      }
      dict set result [dict get $timing pin] $side $edge [dict get $timing tables $table]
    }
  }
  return $result
}

# A tile's own clock tree path, looked up at its clock pin's slew of the
# same edge and side
proc internal_latency {pin port side edge} {
  if {![dict exists $::tile_trees $port $side $edge]} {
    error "the tile view has no ${side}_clock_tree_path at $port"
  }
  set slew [get_property $pin slew_${side}_$edge]
  if {![finite $slew]} {
    error "[get_full_name $pin]: no $side $edge slew"
  }
  return [table_value [dict get $::tile_trees $port $side $edge] $slew]
}

# Sinks of the clock trees, registers and macro clock pins
proc clock_sinks {} {
  set sinks [sta::all_registers -clock_pins]
  set macros [concat [get_cells -quiet -hierarchical -filter "is_macro == 1"] \
    [get_cells -quiet -hierarchical -filter "is_memory == 1"]]
  foreach instance $macros {
    foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
      lappend sinks $pin
    }
  }
  set seen [dict create]
  set unique {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend unique $pin
  }
  return $unique
}

# Arrivals count from the clock's edge at its port, a falling one included
proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

proc tree_extremes {suffix point} {
  foreach pin $::clock_sinks {
    set name [get_full_name $pin]
    set port [get_property $pin lib_pin_name]
    set tile [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "vcvt_tile"}]
    foreach clock [get_property $pin clocks] {
      set clock [get_property $clock name]
      foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {![finite $early] || ![finite $late]} continue
        set offset [edge_time $clock $edge]
        set early [expr {$early - $offset}]
        set late  [expr {$late - $offset}]
        if {$tile} {
          set early [expr {$early + [internal_latency $pin $port min $edge]}]
          set late  [expr {$late  + [internal_latency $pin $port max $edge]}]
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
        record tree_min$suffix $clock $edge $point none
        record tree_max$suffix $clock $edge $point none
        continue
      }
      record tree_min$suffix $clock $edge $point $low($key)
      record tree_max$suffix $clock $edge $point $high($key)
      puts [format "model_check: %-8s %-4s %-8s %-8s earliest %8.1f at %s, latest %8.1f at %s" \
        $clock $edge $suffix $point $low($key) $low_pin($key) $high($key) $high_pin($key)]
    }
  }
}

proc record_trees {suffix point} {
  foreach clock [all_clocks] {
    set clock [get_property $clock name]
    set prefix [expr {$::role eq "reference" ? "tree_report" : "tree"}]
    set text [record_latency_report $prefix $suffix $clock $point]
    if {$point eq [lindex $::clock_labels 0]} {
      puts $text
    }
  }
  if {$::role eq "reference"} {
    tree_extremes $suffix $point
  }
}

if {$role eq "reference"} {
  set clock_sinks [clock_sinks]
  set tile_trees [dict create]
  if {$level eq "vcvt"} {
    # MODEL_CHECK_TILE_TREE names another view's clock tree paths to add
    # at the tiles, so that tests/model can show the latency report
    # cross-check failing. It is the linked tile view by default.
    set tile_tree_model [setting MODEL_CHECK_TILE_TREE $tile_model]
    need_file MODEL_CHECK_TILE_TREE $tile_tree_model
    set tile_trees [tree_tables [liberty_read $tile_tree_model]]
  }
}

# -----------------------------------------------------------------------------
# Sweeps
# -----------------------------------------------------------------------------
set clock_labels {}
foreach slew $clock_points {
  lappend clock_labels c=[model_points::label $slew]
}

# Checks at every clock and data point, clock tree paths at every clock
# point
if {$task in {all grid}} {
  foreach slew $clock_points clock_label $clock_labels {
    set_clock_slew $slew
    set first_data 1
    foreach data $data_points {
      set_data_slew $data
      sta::worst_slack -max
      if {$first_data} {
        record_trees "" $clock_label
        set first_data 0
      }
      record_checks $clock_label,d=[model_points::label $data]
    }
  }
  set_data_slew [lindex $data_points 0]
  puts "model_check: checks at [llength $clock_points] x [llength $data_points] points, [expr {[clock seconds] - $started}] s"
}

# Outputs at every load and clock point
set first 1
foreach load $own_loads {
  if {!$first} {
    set_output_load $load 0
  }
  set first 0
  foreach slew $clock_points clock_label $clock_labels {
    set_clock_slew $slew
    sta::worst_slack -max
    record_outputs $clock_label,l=[model_points::label $load]
  }
  puts "model_check: outputs at [model_points::label $load] fF, [expr {[clock seconds] - $started}] s"
}

# The model's own clock tree path tables, for the order of max and min
if {$role eq "model" && $task in {all grid}} {
  set trees [tree_tables $view]
  foreach clock_port $clock_ports {
    foreach side {min max} {
      foreach edge {rise fall} {
        if {![dict exists $trees $clock_port $side $edge]} continue
        foreach slew $clock_points clock_label $clock_labels {
          record liberty_${side}_tree $clock_port $edge $clock_label \
            [table_value [dict get $trees $clock_port $side $edge] $slew]
        }
      }
    }
  }
}

# Clock tree paths at nominal delay at the first clock point
if {$task in {all grid}} {
  set clock_label [lindex $clock_labels 0]
  set_clock_slew [lindex $clock_points 0]
  unset_timing_derate
  sta::worst_slack -max
  record_trees _nominal $clock_label
  if {$role eq "model" && [llength $own_loads]} {
    # Arrivals without derates show whether OpenSTA derates the model's arcs
    set point $clock_label,l=[model_points::label [lindex $own_loads end]]
    foreach port [all_outputs] {
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        record out_max_nominal [get_full_name $port] $edge $point [get_property $pin arrival_max_$edge]
        record out_min_nominal [get_full_name $port] $edge $point [get_property $pin arrival_min_$edge]
      }
    }
  }
}

set handle [open $output.tmp w]
puts $handle [join $records "\n"]
close $handle
file rename -force $output.tmp $output
puts "model_check: [llength $records] records in $output, [expr {[clock seconds] - $started}] s"
exit 0
