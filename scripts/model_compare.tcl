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

if {[llength $argv] != 3} {
  error "usage: tclsh scripts/model_compare.tcl REFERENCE.tsv MODEL.tsv DIFFERENCES.tsv"
}
lassign $argv reference_file model_file differences_file

set check_tolerance [number MODEL_CHECK_CHECK_TOL 2.0]
set arc_tolerance   [number MODEL_CHECK_ARC_TOL 2.0]
set cap_tolerance   [number MODEL_CHECK_CAP_TOL 0.5]
set cap_percent     [number MODEL_CHECK_CAP_PCT 5.0]
set tree_tolerance  [number MODEL_CHECK_TREE_TOL 2.0]

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------
# One line a figure: kind, port or clock, edge, value in ps or fF or none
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
    if {[llength $fields] != 4} {
      error "$file:$number: cannot read '$line'"
    }
    lassign $fields kind name edge value
    if {$value ne "none" && $value ne "-" && ![string is double -strict $value]} {
      error "$file:$number: value '$value' is not a number"
    }
    dict set data $kind $name $edge $value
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

proc get {data kind name edge} {
  if {[dict exists $data $kind $name $edge]} {
    return [dict get $data $kind $name $edge]
  }
  return none
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
set reference_ports [dict get $reference port]
set model_ports     [dict get $model port]

dict for {name entry} $reference_ports {
  set role [lindex [dict keys $entry] 0]
  if {![dict exists $model_ports $name]} {
    fail "port $name ($role) is not a pin of the model"
  } elseif {![dict exists $model_ports $name $role]} {
    fail "port $name is $role in the netlist and [dict keys [dict get $model_ports $name]] in the model"
  }
}

# Pins that only the model has (its supply pins) must carry nothing
set model_only {}
dict for {name entry} $model_ports {
  if {[dict exists $reference_ports $name]} continue
  lappend model_only $name
  foreach kind {cap setup hold out_max out_min} {
    foreach edge {- rise fall} {
      set value [get $model $kind $name $edge]
      if {$value ne "none" && $value != 0} {
        fail "model pin $name, absent from the netlist, has $kind $edge $value"
      }
    }
  }
}

if {[dict exists $reference unclocked]} {
  foreach name [dict keys [dict get $reference unclocked]] {
    fail "port $name has no budget in the SDC, so its timing is not compared"
  }
}

# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------
set rows {}
set kinds {
  setup       "input setup slack"      check
  hold        "input hold slack"       check
  out_max     "output max arrival"     arc
  out_min     "output min arrival"     arc
  out_setup   "output setup slack"     arc
  out_hold    "output hold slack"      arc
  cap         "input pin capacitance"  cap
  tree_min    "min clock-tree path"    tree
  tree_max    "max clock-tree path"    tree
}

proc allowed {class reference_value} {
  switch -- $class {
    check { return $::check_tolerance }
    arc   { return $::arc_tolerance }
    tree  { return $::tree_tolerance }
    cap   { return [expr {max($::cap_tolerance, abs($reference_value) * $::cap_percent / 100.0)}] }
  }
}

foreach {kind title class} $kinds {
  set worst($kind) ""
  set compared($kind) 0
  set beyond($kind) 0
  if {![dict exists $reference $kind] && ![dict exists $model $kind]} {
    fail "no $title recorded in either session"
    continue
  }
  set names {}
  foreach data [list $reference $model] {
    if {[dict exists $data $kind]} {
      set names [concat $names [dict keys [dict get $data $kind]]]
    }
  }
  foreach name [lsort -unique -dictionary $names] {
    if {$name in $model_only} continue
    foreach edge {- rise fall} {
      set expected [get $reference $kind $name $edge]
      set measured [get $model $kind $name $edge]
      if {$expected eq "none" && $measured eq "none"} continue
      if {$expected eq "none"} {
        lappend extra($kind) "$name $edge"
        lappend rows [list $kind $name $edge none $measured 0 - "FAIL only in model"]
        continue
      }
      if {$measured eq "none"} {
        lappend missing($kind) "$name $edge"
        lappend rows [list $kind $name $edge $expected none 0 - "FAIL only in netlist"]
        continue
      }
      set difference [expr {$measured - $expected}]
      set limit [allowed $class $expected]
      incr compared($kind)
      set verdict ok
      if {abs($difference) > $limit} {
        incr beyond($kind)
        set verdict FAIL
      }
      lappend rows [list $kind $name $edge $expected $measured $difference $limit $verdict]
      if {$worst($kind) eq "" || abs($difference) > abs([lindex $worst($kind) 5])} {
        set worst($kind) [list $kind $name $edge $expected $measured $difference $limit $verdict]
      }
    }
  }
  if {$beyond($kind)} {
    fail "$title: $beyond($kind) of $compared($kind) beyond tolerance"
  }
  foreach {list where} {missing "the netlist has and the model lacks" extra "the model has and the netlist lacks"} {
    if {[info exists ${list}($kind)]} {
      set items [set ${list}($kind)]
      set shown [join [lrange $items 0 3] ", "]
      if {[llength $items] > 4} {
        append shown ", ..."
      }
      fail "$title: [llength $items] that $where ($shown)"
    }
  }
  if {!$compared($kind)} {
    fail "$title: nothing compared"
  }
}

# Clock-tree paths at nominal delay, for information only. OpenSTA does
# not derate a macro's clock-tree path, so the derated figures are judged.
foreach kind {tree_min_nominal tree_max_nominal} {
  set worst($kind) ""
  if {![dict exists $reference $kind]} {
    fail "no $kind recorded in the reference"
    continue
  }
  foreach name [dict keys [dict get $reference $kind]] {
    foreach edge {rise fall} {
      set expected [get $reference $kind $name $edge]
      set measured [get $model $kind $name $edge]
      if {$expected eq "none" || $measured eq "none"} continue
      set difference [expr {$measured - $expected}]
      set row [list $kind $name $edge $expected $measured $difference - info]
      lappend rows $row
      if {$worst($kind) eq "" || abs($difference) > abs([lindex $worst($kind) 5])} {
        set worst($kind) $row
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Order of max and min
# -----------------------------------------------------------------------------
foreach {low high what} {
  tree_min tree_max "clock-tree path as timed"
  tree_min_nominal tree_max_nominal "clock-tree path at nominal delay"
  liberty_min_tree liberty_max_tree "clock-tree path in the Liberty"
  out_min out_max "clock-to-output arrival"
} {
  foreach {side data} [list model $model reference $reference] {
    if {$side eq "reference" && [string match liberty* $low]} continue
    if {![dict exists $data $low] || ![dict exists $data $high]} {
      fail "$side: no $what recorded"
      continue
    }
    dict for {name edges} [dict get $data $low] {
      foreach edge {rise fall} {
        set min_value [get $data $low $name $edge]
        set max_value [get $data $high $name $edge]
        if {$min_value eq "none" || $max_value eq "none"} continue
        if {$max_value < $min_value} {
          fail "$side: $what of $name $edge has max $max_value below min $min_value"
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc by_size {a b} {
  set x [expr {abs([lindex $a 5])}]
  set y [expr {abs([lindex $b 5])}]
  return [expr {$x < $y ? 1 : ($x > $y ? -1 : 0)}]
}

set handle [open $differences_file w]
puts $handle [join {kind name edge reference model difference tolerance verdict} "\t"]
foreach row [lsort -command by_size $rows] {
  puts $handle [join $row "\t"]
}
close $handle

puts "Largest difference of each kind (model minus reference, ps or fF)"
puts [format "%-24s %-18s %-5s %10s %10s %10s %8s %6s  %s" kind name edge reference model difference tolerance beyond verdict]
foreach kind {setup hold out_max out_min out_setup out_hold cap tree_min tree_max tree_min_nominal tree_max_nominal} {
  if {![info exists worst($kind)] || $worst($kind) eq ""} {
    puts [format "%-24s %s" $kind "nothing compared"]
    continue
  }
  lassign $worst($kind) - name edge expected measured difference limit verdict
  set count [expr {[info exists beyond($kind)] ? "$beyond($kind)/$compared($kind)" : "-"}]
  if {$limit ne "-"} {
    set limit [format %.2f $limit]
  }
  puts [format "%-24s %-18s %-5s %10.2f %10.2f %+10.2f %8s %6s  %s" \
    $kind $name $edge $expected $measured $difference $limit $count $verdict]
}
# Derates as OpenSTA applies them to the model, from its own session
set ratios {}
foreach {kind nominal} {out_max out_max_nominal out_min out_min_nominal tree_max tree_max_nominal tree_min tree_min_nominal} {
  set ratio none
  if {[dict exists $model $nominal]} {
    dict for {name edges} [dict get $model $nominal] {
      set base [get $model $nominal $name rise]
      set timed [get $model $kind $name rise]
      if {$base ne "none" && $timed ne "none" && $base > 0} {
        set ratio [format %.3f [expr {$timed / $base}]]
        break
      }
    }
  }
  lappend ratios "$kind $ratio"
}
puts "Model as timed over model at nominal delay: [join $ratios {, }]"

if {[llength $model_only]} {
  puts "Model pins absent from the netlist, without timing: [join $model_only {, }]"
}
puts "All differences: $differences_file"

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
