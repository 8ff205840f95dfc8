# =============================================================================
# check_handoff_sdc.tcl
# Worst slack of every port under one SDC
# =============================================================================
#
# One session a constraint file: CHECK_ROLE=signoff reads a mode SDC as the
# sign-off command does, CHECK_ROLE=plain reads a hand-off SDC, which must
# read without a single warning. Writes CHECK_OUT, one line a port and check:
# port, direction, side, check, launch clock, capture clock, slack (ps).

source scripts/handoff_open.tcl

set level   [handoff_setting HANDOFF_LEVEL]
set corner  [handoff_setting HANDOFF_CORNER]
set netlist [handoff_setting HANDOFF_NETLIST]
set spef    [handoff_setting HANDOFF_SPEF]
set sdc     [handoff_setting CHECK_SDC]
set role    [handoff_setting CHECK_ROLE]
set mode    [handoff_setting CHECK_MODE]
set out     [handoff_setting CHECK_OUT]
set macro_lefs    [expr {[info exists ::env(HANDOFF_MACRO_LEFS)] ? $::env(HANDOFF_MACRO_LEFS) : ""}]
set macro_liberty [expr {[info exists ::env(HANDOFF_MACRO_LIBERTY)] ? $::env(HANDOFF_MACRO_LIBERTY) : ""}]
if {$role ni {signoff plain}} {
  error "CHECK_ROLE must be signoff or plain, not '$role'"
}
if {$mode ni {func shift}} {
  error "CHECK_MODE must be func or shift, not '$mode'"
}
handoff_need_file $sdc

handoff_open $level $corner $netlist $spef $macro_lefs $macro_liberty

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Sign-off reads its modes with the tree marked as built, so that the
# helper propagates every clock. A plain file must say so itself.
if {$role eq "signoff"} {
  set ::clock_tree_built 1
}

# A shift SDC moves the scan enable's case from the port to its loads as
# it is read (flow/common/shift_case.tcl), as the generator did, so that
# its reference registers are picked with every gated register clocked. A
# plain file carries the moved case itself and is read as it stands.
source flow/common/shift_case.tcl
utl::teeStringBegin
if {$role eq "signoff" && $mode eq "shift"} {
  set failed [catch {read_shift_sdc $sdc [handoff_setting HANDOFF_SHIFT_ENABLE scan_en]} message]
} else {
  set failed [catch {read_sdc $sdc} message]
}
set log [utl::teeStringEnd]
if {$failed} {
  error "$sdc: $message"
}
set warnings [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR)[^\]]*\]|Warning|Error).*$} $log]
foreach line $warnings {
  puts "check_handoff_sdc: $sdc: $line"
}
if {$role eq "plain" && [llength $warnings]} {
  error "$sdc: [llength $warnings] warnings or errors while reading a plain SDC"
}

# -----------------------------------------------------------------------------
# Port checks
# -----------------------------------------------------------------------------
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

proc check_kind {end} {
  if {[$end is_output_delay]} {
    set kind output
  } elseif {[$end is_gated_clock]} {
    set kind gating
  } else {
    set kind [string map {" " _} [$end check_role]]
  }
  if {[$end is_path_delay]} {
    append kind /path_delay
  }
  return $kind
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

proc record {port direction end} {
  set side [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
  set key [list [get_full_name $port] $direction $side [check_kind $end] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]]
  set slack [get_property $end slack]
  if {![dict exists $::worst $key] || $slack < [dict get $::worst $key]} {
    dict set ::worst $key $slack
  }
}

sta::set_thread_count 1
set worst [dict create]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_sources} continue
  incr ports
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  }
  foreach end $ends {
    record $port $direction $end
  }
}

set handle [open $out.tmp w]
puts $handle "# $role $sdc $level $corner ports $ports warnings [llength $warnings]"
foreach key [lsort [dict keys $worst]] {
  puts $handle [join [concat $key [format %.4f [dict get $worst $key]]] "\t"]
}
close $handle
file rename -force $out.tmp $out
puts "check_handoff_sdc: $role $sdc: $ports ports, [dict size $worst] port checks in $out"
