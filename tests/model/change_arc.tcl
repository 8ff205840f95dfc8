# =============================================================================
# change_arc.tcl
# Copy of a timing model with one arc moved
# =============================================================================
#
# Usage: tclsh tests/model/change_arc.tcl IN.lib OUT.lib CASE.txt
# The case file holds one line: pin, timing type, table and the change in
# ps, e.g. "in_src_fmt[1] hold_rising rise_constraint 5.0".

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tests/model/change_arc.tcl IN.lib OUT.lib CASE.txt"
  exit 2
}
lassign $argv source target case_file

set handle [open $case_file r]
set case {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  lappend case {*}$line
}
close $handle
if {[llength $case] != 4 || ![string is double -strict [lindex $case 3]]} {
  puts stderr "$case_file: expected 'pin timing_type table change', found '$case'"
  exit 2
}
lassign $case pin type table change

# A type of rising_edge/COND names the arc with that sdf_cond, such as the
# earliest-path arc of a corrected view; plain rising_edge the arc without
set condition ""
regexp {^(\w+)/(\w+)$} $type -> type condition

set handle [open $source r]
set lines [split [read $handle] "\n"]
close $handle

# Values lines of the table in each timing group of the pin, by type
set in_pin 0
set type_here ""
set found {}
set index -1
set table_here 0
foreach line $lines {
  incr index
  set trimmed [string trim $line]
  if {[regexp {^pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $trimmed -> name]} {
    set in_pin [expr {$name eq $pin}]
  } elseif {!$in_pin} {
    continue
  } elseif {[regexp {^timing\s*\(\s*\)\s*\{} $trimmed]} {
    set type_here ""
    set condition_here ""
    set values_line ""
  } elseif {[regexp {^sdf_cond\s*:\s*"([^"]*)"\s*;} $trimmed -> condition_here]} {
  } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;} $trimmed -> type_here]} {
  } elseif {[regexp "^${table}\\s*\\(" $trimmed]} {
    set table_here 1
  } elseif {$table_here && [regexp {^\s*values\s*\(} $line]} {
    lappend found [list $type_here $condition_here $index]
    set table_here 0
  }
}

set targets {}
foreach entry $found {
  lassign $entry type_here condition_here line_index
  if {$type_here eq $type && $condition_here eq $condition} {
    lappend targets $line_index
  }
}
if {[llength $targets] != 1} {
  puts stderr "$source: [llength $targets] $table tables of $type on pin $pin, expected one"
  exit 1
}

set line_index [lindex $targets 0]
set line [lindex $lines $line_index]
if {![regexp {^(\s*values\s*\(")([^"]*)("\);.*)$} $line -> head body tail]} {
  puts stderr "$source:[expr {$line_index + 1}]: cannot read '$line'"
  exit 1
}
set values {}
foreach value [split $body ,] {
  lappend values [format %.5f [expr {[string trim $value] + $change}]]
}
lset lines $line_index "$head[join $values ,]$tail"

set handle [open $target w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "change_arc: $pin $type $table moved by $change ps in $target"
