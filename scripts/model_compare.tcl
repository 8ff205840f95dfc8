# =============================================================================
# model_compare.tcl
# Model measurements against the reference, within tolerances
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc number {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value] || $value < 0} {
    error "$name '$value' is not a number of zero or more"
  }
  return $value
}

if {[llength $argv] != 4} {
  error "usage: tclsh scripts/model_compare.tcl REFERENCE.tsv MODEL.tsv DIFFERENCES.tsv POINTS.tsv"
}
lassign $argv reference_file model_file differences_file points_file

set check_tolerance [number MODEL_CHECK_CHECK_TOL 1.0]
set arc_tolerance   [number MODEL_CHECK_ARC_TOL 1.0]
set tree_tolerance  [number MODEL_CHECK_TREE_TOL 1.0]
set slew_tolerance  [number MODEL_CHECK_SLEW_TOL 1.5]
set cap_tolerance   [number MODEL_CHECK_CAP_TOL 0.25]
set cap_percent     [number MODEL_CHECK_CAP_PCT 5.0]
set large_net 10.0

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------
# One line a figure: kind, port or clock, edge, point and value in ps or
# fF or none. Each kind maps {name edge point} to its value.
proc load {file} {
  if {![file readable $file]} {
    error "missing input: $file"
  }
  set handle [open $file r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set data [dict create]
  set number 0
  foreach line $lines {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "$file:$number: cannot read '$line'"
    }
    lassign $fields kind name edge point value
    if {$value ne "none" && $value ne "-" && ![string is double -strict $value]} {
      error "$file:$number: value '$value' is not a number"
    }
    dict set data $kind [list $name $edge $point] $value
  }
  if {![dict exists $data port]} {
    error "$file: no ports recorded"
  }
  return $data
}

set reference [load $reference_file]
set model     [load $model_file]

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

proc get {data kind key} {
  if {[dict exists $data $kind $key]} {
    return [dict get $data $kind $key]
  }
  return none
}

proc entries {data kind} {
  if {[dict exists $data $kind]} {
    return [dict get $data $kind]
  }
  return {}
}

proc listed {items} {
  set shown [join [lrange $items 0 3] ", "]
  if {[llength $items] > 4} {
    append shown ", ..."
  }
  return $shown
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
proc port_roles {data} {
  set roles [dict create]
  foreach key [dict keys [dict get $data port]] {
    lassign $key name role
    dict set roles $name $role
  }
  return $roles
}
set reference_ports [port_roles $reference]
set model_ports     [port_roles $model]

dict for {name role} $reference_ports {
  if {![dict exists $model_ports $name]} {
    fail "port $name ($role) is not a pin of the model"
  } elseif {[dict get $model_ports $name] ne $role} {
    fail "port $name is $role in the netlist and [dict get $model_ports $name] in the model"
  }
}

# Pins that only the model has (its supply pins) must carry nothing
set model_only {}
dict for {name role} $model_ports {
  if {[dict exists $reference_ports $name]} continue
  lappend model_only $name
  foreach kind {cap setup hold out_max out_min} {
    dict for {key value} [entries $model $kind] {
      if {[lindex $key 0] eq $name && $value ne "none" && $value != 0} {
        fail "model pin $name, absent from the netlist, has $kind [lindex $key 1] $value"
      }
    }
  }
}

foreach key [dict keys [entries $reference unclocked]] {
  fail "port [lindex $key 0] has no budget in the SDC, so its timing is not compared"
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
# Every input of the view carries a max_transition and every output a
# max_capacitance, at the largest index of its own tables (the kit's
# limit for an input without a check)
foreach {attribute what unit} {max_transition input ps max_capacitance output fF} {
  set missing {}
  set wrong {}
  set count 0
  dict for {key value} [entries $model $attribute] {
    set name [lindex $key 0]
    if {$name in $model_only} continue
    incr count
    set rule [get $model ${attribute}_rule $key]
    if {$value eq "none"} {
      lappend missing $name
    } elseif {$rule eq "none" || abs($value - $rule) > 0.001} {
      lappend wrong "$name $value $unit against $rule"
    }
  }
  if {!$count} {
    fail "no $attribute recorded for the view's ${what}s"
  }
  if {[llength $missing]} {
    fail "[llength $missing] ${what}s without $attribute ([listed $missing])"
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] ${what}s whose $attribute is not their largest index ([listed $wrong])"
  }
}

# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------
set kinds {
  setup        "input setup slack"      check
  hold         "input hold slack"       check
  out_max      "output max arrival"     arc
  out_min      "output min arrival"     arc
  out_setup    "output setup slack"     arc
  out_hold     "output hold slack"      arc
  out_slew_max "output max transition"  slew
  out_slew_min "output min transition"  slew
  cap          "input pin capacitance"  cap
  tree_min     "min clock tree path"    tree
  tree_max     "max clock tree path"    tree
}

proc allowed {class reference_value} {
  switch -- $class {
    check { return $::check_tolerance }
    arc   { return $::arc_tolerance }
    tree  { return $::tree_tolerance }
    slew  { return $::slew_tolerance }
    cap {
      if {abs($reference_value) > $::large_net} {
        return [expr {abs($reference_value) * $::cap_percent / 100.0}]
      }
      return $::cap_tolerance
    }
  }
}

# Worst row of each kind, overall and at each point
proc keep_worst {slot row} {
  upvar #0 $slot worst
  if {![info exists worst] || $worst eq "" || abs([lindex $row 6]) > abs([lindex $worst 6])} {
    set worst $row
  }
}

set differences [open $differences_file.tmp w]
puts $differences [join {kind name edge point reference model difference tolerance verdict} "\t"]
foreach {kind title class} $kinds {
  set worst($kind) ""
  set compared($kind) 0
  set beyond($kind) 0
  set missing {}
  set extra {}
  set reference_entries [entries $reference $kind]
  set model_entries [entries $model $kind]
  if {![dict size $reference_entries] && ![dict size $model_entries]} {
    fail "no $title recorded in either session"
    continue
  }
  set keys [lsort -unique [concat [dict keys $reference_entries] [dict keys $model_entries]]]
  foreach key $keys {
    lassign $key name edge point
    if {$name in $model_only} continue
    set expected [expr {[dict exists $reference_entries $key] ? [dict get $reference_entries $key] : "none"}]
    set measured [expr {[dict exists $model_entries $key] ? [dict get $model_entries $key] : "none"}]
    if {$expected eq "none" && $measured eq "none"} continue
    if {$expected eq "none"} {
      lappend extra "$name $edge $point"
      puts $differences [join [list $kind $name $edge $point none $measured 0 - "FAIL only in model"] "\t"]
      continue
    }
    if {$measured eq "none"} {
      lappend missing "$name $edge $point"
      puts $differences [join [list $kind $name $edge $point $expected none 0 - "FAIL only in netlist"] "\t"]
      continue
    }
    set difference [expr {$measured - $expected}]
    set limit [allowed $class $expected]
    incr compared($kind)
    set verdict ok
    if {abs($difference) > $limit} {
      incr beyond($kind)
      incr beyond_at($kind,$point)
      set verdict FAIL
    }
    incr compared_at($kind,$point)
    set row [list $kind $name $edge $point $expected $measured [format %.3f $difference] [format %.3f $limit] $verdict]
    puts $differences [join $row "\t"]
    keep_worst worst($kind) $row
    keep_worst worst_at($kind,$point) $row
  }
  if {$beyond($kind)} {
    fail "$title: $beyond($kind) of $compared($kind) beyond tolerance"
  }
  if {[llength $missing]} {
    fail "$title: [llength $missing] that the netlist has and the model lacks ([listed $missing])"
  }
  if {[llength $extra]} {
    fail "$title: [llength $extra] that the model has and the netlist lacks ([listed $extra])"
  }
  if {!$compared($kind)} {
    fail "$title: nothing compared"
  }
}

# Clock tree paths at nominal delay, for information only. OpenSTA does
# not derate a macro's clock tree path, so the derated figures are judged.
foreach kind {tree_min_nominal tree_max_nominal} {
  set worst($kind) ""
  if {![dict size [entries $reference $kind]]} {
    fail "no $kind recorded in the reference"
    continue
  }
  dict for {key expected} [entries $reference $kind] {
    lassign $key name edge point
    set measured [get $model $kind $key]
    if {$expected eq "none" || $measured eq "none"} continue
    set row [list $kind $name $edge $point $expected $measured [format %.3f [expr {$measured - $expected}]] - info]
    puts $differences [join $row "\t"]
    keep_worst worst($kind) $row
  }
}

# -----------------------------------------------------------------------------
# Reference against OpenSTA's latency report
# -----------------------------------------------------------------------------
# The reference adds each tile's clock tree path at the slew of that
# tile's own clock pin. report_clock_latency -include_internal_latency
# gives the same extremes from OpenSTA's own reading of the tile view.
set report_beyond {}
foreach {kind report} {tree_min tree_report_min tree_max tree_report_max} {
  if {![dict size [entries $reference $report]]} {
    fail "no $report recorded in the reference"
    continue
  }
  dict for {key reported} [entries $reference $report] {
    lassign $key name edge point
    set summed [get $reference $kind $key]
    if {$summed eq "none" || $reported eq "none"} {
      lappend report_beyond "$kind $name $edge $point $summed against $reported"
      continue
    }
    set difference [expr {$summed - $reported}]
    set verdict ok
    if {abs($difference) > $tree_tolerance} {
      set verdict FAIL
      lappend report_beyond "$kind $name $edge $point [format %+.3f $difference] ps"
    }
    puts $differences [join [list ${kind}_report $name $edge $point $reported $summed [format %.3f $difference] \
      [format %.3f $tree_tolerance] $verdict] "\t"]
  }
}
if {[llength $report_beyond]} {
  fail "reference clock tree path with the tiles' latencies differs from report_clock_latency: [listed $report_beyond]"
}
close $differences
file rename -force $differences_file.tmp $differences_file

# -----------------------------------------------------------------------------
# Order of max and min
# -----------------------------------------------------------------------------
foreach {low high what} {
  tree_min tree_max "clock tree path as timed"
  tree_min_nominal tree_max_nominal "clock tree path at nominal delay"
  liberty_min_tree liberty_max_tree "clock tree path in the Liberty"
  out_min out_max "clock-to-output arrival"
} {
  foreach {side data} [list model $model reference $reference] {
    if {$side eq "reference" && [string match liberty* $low]} continue
    if {![dict size [entries $data $low]] || ![dict size [entries $data $high]]} {
      fail "$side: no $what recorded"
      continue
    }
    set reversed {}
    dict for {key min_value} [entries $data $low] {
      set max_value [get $data $high $key]
      if {$min_value eq "none" || $max_value eq "none"} continue
      if {$max_value < $min_value} {
        lappend reversed "[join $key { }] $max_value below $min_value"
      }
    }
    if {[llength $reversed]} {
      fail "$side: $what has max below min at [llength $reversed] points ([listed $reversed])"
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set handle [open $points_file.tmp w]
puts $handle [join {kind point name edge reference model difference tolerance beyond compared} "\t"]
foreach name [lsort -dictionary [array names worst_at]] {
  lassign [split $name ,] kind
  set point [string range $name [string length $kind,] end]
  lassign $worst_at($name) - port edge - expected measured difference limit
  set count [expr {[info exists beyond_at($name)] ? $beyond_at($name) : 0}]
  puts $handle [join [list $kind $point $port $edge $expected $measured $difference $limit $count $compared_at($name)] "\t"]
}
close $handle
file rename -force $points_file.tmp $points_file

puts "Largest difference of each kind (model minus reference, ps or fF)"
puts [format "%-18s %-18s %-5s %-16s %10s %10s %10s %8s %9s  %s" kind name edge point reference model difference tolerance beyond verdict]
foreach kind {setup hold out_max out_min out_setup out_hold out_slew_max out_slew_min cap tree_min tree_max tree_min_nominal tree_max_nominal} {
  if {![info exists worst($kind)] || $worst($kind) eq ""} {
    puts [format "%-18s %s" $kind "nothing compared"]
    continue
  }
  lassign $worst($kind) - name edge point expected measured difference limit verdict
  set count [expr {[info exists beyond($kind)] ? "$beyond($kind)/$compared($kind)" : "-"}]
  puts [format "%-18s %-18s %-5s %-16s %10.2f %10.2f %+10.2f %8s %9s  %s" \
    $kind $name $edge $point $expected $measured $difference $limit $count $verdict]
}

# Derates as OpenSTA applies them to the model, from its own session
set ratios {}
foreach {kind nominal} {out_max out_max_nominal out_min out_min_nominal tree_max tree_max_nominal tree_min tree_min_nominal} {
  set ratio none
  dict for {key base} [entries $model $nominal] {
    lassign $key name edge point
    set timed [get $model $kind $key]
    if {$edge eq "rise" && $base ne "none" && $timed ne "none" && $base > 0} {
      set ratio [format %.3f [expr {$timed / $base}]]
      break
    }
  }
  lappend ratios "$kind $ratio"
}
puts "Model as timed over model at nominal delay: [join $ratios {, }]"

if {[llength $model_only]} {
  puts "Model pins absent from the netlist, without timing: [join $model_only {, }]"
}
puts "All differences: $differences_file, largest of each kind at each point: $points_file"

if {[llength $failures]} {
  foreach reason [lrange $failures 0 19] {
    puts "model_check: FAIL $reason"
  }
  if {[llength $failures] > 20} {
    puts "model_check: FAIL and [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "model_check: PASS"
exit 0
