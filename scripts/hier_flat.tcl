# =============================================================================
# hier_flat.tcl
# Tile pin paths of one check, through views or flat
# =============================================================================

# Run by scripts/hier_flat.sh, in openroad for the top with the tile views
# (HIER_FLAT_SIDE hier) and in sta for the flat design (flat). A row is one
# path through a tile pin, named by the points that both sessions share:
#
#   into a tile     from the top startpoint S to the tile input pin P
#   out of a tile   from the tile output pin Q to the top endpoint E
#
# Through the views P is the endpoint of the view's check and Q starts the
# view's clock-to-output arc. Flat, the row takes the worst path from S
# through P to any register in the tile, or from any register in the tile
# through Q to E. Each side times every row within the limit plus the
# margin, and then times on its own every row that the other side found
# within the limit and it did not. Paths from one tile into another are
# not paired, and a session that meets one stops.

set started [clock seconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "hier_flat: FAIL $message"
  exit 1
}

set side      [setting HIER_FLAT_SIDE]
set pass      [setting HIER_FLAT_PASS scan]
set check     [setting HIER_FLAT_CHECK]
set work      [setting HIER_FLAT_DIR]
set limit     [setting HIER_FLAT_LIMIT 50]
set margin    [setting HIER_FLAT_MARGIN 50]
set tolerance [setting HIER_FLAT_TOLERANCE 2]
set reports   [setting HIER_FLAT_REPORTS 3]

if {$side ni {hier flat}} {
  fail "HIER_FLAT_SIDE must be hier or flat, not '$side'"
}
if {$check ni {setup hold}} {
  fail "HIER_FLAT_CHECK must be setup or hold, not '$check'"
}
if {$work eq "" || ![file isdirectory $work]} {
  fail "HIER_FLAT_DIR '$work' is not a folder"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set threshold [expr {$limit + $margin}]

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
if {$side eq "hier"} {
  if {[catch {source scripts/top_sta_open.tcl} message]} {
    fail "the top session did not open: $message"
  }
  if {![llength [get_lib_cells -quiet */vcvt_tile]]} {
    fail "no timing view of vcvt_tile is loaded"
  }
} else {
  if {[catch {source scripts/flat_open.tcl} message]} {
    fail "the flat session did not open: $message"
  }
}
set tile_cells [dict create]
foreach instance [get_cells -hierarchical -filter "ref_name == vcvt_tile"] {
  dict set tile_cells [get_full_name $instance] $instance
}
set tiles [lsort -dictionary [dict keys $tile_cells]]
if {![llength $tiles]} {
  fail "no vcvt_tile instance in the design"
}
puts "hier_flat: $side session of [llength $tiles] tiles open after [expr {[clock seconds] - $started}] s"

# -----------------------------------------------------------------------------
# Names and values
# -----------------------------------------------------------------------------
proc part_of {name} {
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  if {![finite $value]} {
    return none
  }
  return [format %.3f $value]
}

proc read_rows {file} {
  set rows [dict create]
  if {![file readable $file]} {
    fail "missing input: $file"
  }
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      fail "$file: unparsed line '$line'"
    }
    lassign $fields from to slack register slew how
    if {$slack eq "none"} {
      set slack 1e30
    } elseif {![string is double -strict $slack]} {
      fail "$file: unparsed slack in '$line'"
    }
    dict set rows "$from\t$to" [list $slack $register $slew $how]
  }
  close $handle
  return $rows
}

proc write_rows {file rows} {
  set handle [open $file.part w]
  puts $handle "from\tto\tslack_ps\tregister\tslew_ps\thow"
  dict for {key row} $rows {
    lassign $row slack register slew how
    puts $handle [join [concat [split $key "\t"] [list [ps $slack] $register $slew $how]] "\t"]
  }
  close $handle
  file rename -force $file.part $file
}

# -----------------------------------------------------------------------------
# Tile pins
# -----------------------------------------------------------------------------
# Every signal pin but the clock. Through the views the pins are the
# macro's own leaf pins. Flat each pin stands for the leaf pins inside its
# tile on the same net, the driver of an output and the loads of an input,
# which is where a flat path crosses it.
set pins [dict create]
set tile_leaves [dict create]
set leaf_pin [dict create]
foreach tile $tiles {
  foreach pin [get_pins -of_objects [dict get $tile_cells $tile]] {
    set name [get_full_name $pin]
    set port [string range $name [expr {[string length $tile] + 1}] end]
    set direction [get_property $pin direction]
    if {$port eq "clk" || $port in {VDD VSS} || $direction ni {input output} || [$pin is_pwr_gnd]} {
      continue
    }
    dict set pins $name [list $direction $pin]
    if {$side eq "hier"} {
      dict set tile_leaves $name [list $pin]
      dict set leaf_pin $name $name
      continue
    }
    set leaves {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      set leaf_name [get_full_name $leaf]
      if {![$leaf is_leaf] || [part_of $leaf_name] ne $tile} continue
      if {$direction eq "input" ? [$leaf is_load] : [$leaf is_driver]} {
        if {[dict exists $leaf_pin $leaf_name]} {
          fail "$leaf_name stands for both [dict get $leaf_pin $leaf_name] and $name"
        }
        dict set leaf_pin $leaf_name $name
        lappend leaves $leaf
      }
    }
    $iterator finish
    if {![llength $leaves]} {
      fail "$name connects to no leaf pin inside $tile"
    }
    dict set tile_leaves $name $leaves
  }
}
if {![dict size $pins]} {
  fail "no signal pins on the tiles"
}

# Both sessions must see the same pins
if {$side eq "flat" || $pass eq "final"} {
  set other [expr {$side eq "flat" ? "hier" : "flat"}]
  if {![file readable $work/${other}_pins.tsv]} {
    fail "missing input: $work/${other}_pins.tsv"
  }
  set handle [open $work/${other}_pins.tsv]
  gets $handle
  set other_pins {}
  while {[gets $handle line] >= 0} {
    lappend other_pins [lindex [split $line "\t"] 0]
  }
  close $handle
  set missing {}
  foreach name $other_pins {
    if {![dict exists $pins $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] || [llength $other_pins] != [dict size $pins]} {
    fail "tile pins differ: $other has [llength $other_pins], $side [dict size $pins], first missing here '[lindex $missing 0]'"
  }
}
puts "hier_flat: [dict size $pins] tile pins"

# -----------------------------------------------------------------------------
# Paths as rows
# -----------------------------------------------------------------------------
# The slew is taken at the first pin past the crossing, the tile's input
# pin (or its first load flat) for a path into a tile, and the first top
# pin for a path out of one. Flat, the register inside the tile is kept.
# The last field is the tile pin that the path crosses.
proc path_info {path kind} {
  set names {}
  set parts {}
  set objects {}
  set edges {}
  foreach point [get_property $path points] {
    set pin [$point pin]
    set name [get_full_name $pin]
    lappend objects $pin
    lappend names $name
    lappend parts [part_of $name]
    lappend edges [expr {[$point edge] eq "^" ? "rise" : "fall"}]
  }
  set first [lindex $parts 0]
  set last [lindex $parts end]
  if {$kind eq "out"} {
    if {$last ne "top"} {
      fail "a path from [lindex $names 0] through a tile output ends in $last, and tile to tile paths are not paired"
    }
    set cross [lsearch -exact -not $parts $first]
    set register [lindex $names 0]
  } else {
    if {$first ne "top"} {
      fail "a path into a tile starts in $first at [lindex $names 0], and tile to tile paths are not paired"
    }
    set cross [expr {[llength $parts] - 1}]
    while {$cross > 0 && [lindex $parts [expr {$cross - 1}]] eq $last} {
      incr cross -1
    }
    set register [lindex $names end]
  }
  if {$first eq $last || $cross <= 0} {
    fail "a path from [lindex $names 0] to [lindex $names end] crosses no tile pin"
  }
  set slew [ps [get_property [lindex $objects $cross] slew_${::delay}_[lindex $edges $cross]]]
  set leaf [lindex $names [expr {$kind eq "out" ? $cross - 1 : $cross}]]
  if {![dict exists $::leaf_pin $leaf]} {
    fail "a path from [lindex $names 0] crosses a tile edge at $leaf, which stands for no tile pin"
  }
  return [list [get_property $path slack] [expr {$::side eq "flat" ? $register : "-"}] $slew [dict get $::leaf_pin $leaf]]
}

proc keep_row {rows_name from to info how} {
  upvar 1 $rows_name rows
  lassign $info slack register slew
  set key "$from\t$to"
  if {[dict exists $rows $key] && [lindex [dict get $rows $key] 0] <= $slack} {
    return
  }
  dict set rows $key [list $slack $register $slew $how]
}

proc worst_paths {args} {
  return [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1000000000 -endpoint_path_count 1]
}

# Paths out of one tile output, the worst to each top endpoint
proc output_rows {rows_name name} {
  upvar 1 $rows_name rows
  set pin [lindex [dict get $::pins $name] 1]
  set count 0
  foreach path [worst_paths -through $pin -slack_max $::threshold] {
    set info [path_info $path out]
    if {[lindex $info 3] ne $name} {
      fail "a path through $name leaves its tile at [lindex $info 3]"
    }
    keep_row rows $name [get_full_name [get_property $path endpoint]] $info listed
    incr count
  }
  return $count
}

proc shares {ends taken} {
  foreach end [dict keys $ends] {
    if {[dict exists $taken $end]} {
      return 1
    }
  }
  return 0
}

# Paths from one top startpoint into the tile inputs it reaches, the worst
# through each pin. Flat, the paths end at registers inside the tile, so
# each search takes only inputs whose fanout endpoints are apart, and the
# worst path to a register belongs to exactly one input.
proc input_rows {rows_name start names} {
  upvar 1 $rows_name rows
  if {$::side eq "hier"} {
    set groups [list $names]
  } else {
    set groups {}
    set group_ends {}
    foreach name $names {
      set ends [dict get $::fanout $name]
      set index 0
      foreach taken $group_ends {
        if {![shares $ends $taken]} {
          break
        }
        incr index
      }
      if {$index == [llength $groups]} {
        lappend groups {}
        lappend group_ends {}
      }
      lset groups $index [concat [lindex $groups $index] [list $name]]
      lset group_ends $index [dict merge [lindex $group_ends $index] $ends]
    }
  }
  set count 0
  foreach group $groups {
    set objects [lmap name $group {lindex [dict get $::pins $name] 1}]
    set option [expr {$::side eq "hier" ? "-to" : "-through"}]
    foreach path [worst_paths -from $start $option $objects -slack_max $::threshold] {
      set info [path_info $path in]
      if {[lindex $info 3] ni $group} {
        fail "a path from [get_full_name $start] enters a tile at [lindex $info 3], which it was not searched through"
      }
      keep_row rows [get_full_name $start] [lindex $info 3] $info listed
      incr count
    }
  }
  return $count
}

proc pin_named {name} {
  if {[dict exists $::pins $name]} {
    return [lindex [dict get $::pins $name] 1]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    fail "no single pin or port named $name"
  }
  return $pin
}

# The options that select the paths of one row
proc row_spec {from to} {
  if {[dict exists $::pins $from]} {
    set spec [list -through [pin_named $from]]
  } else {
    set spec [list -from [pin_named $from]]
  }
  if {$::side eq "flat" && [dict exists $::pins $to]} {
    lappend spec -through [pin_named $to]
  } else {
    lappend spec -to [pin_named $to]
  }
  return $spec
}

# One row timed on its own
proc key_row {from to} {
  set kind [expr {[dict exists $::pins $from] ? "out" : "in"}]
  set best [list 1e30 - -]
  foreach path [worst_paths {*}[row_spec $from $to]] {
    set info [path_info $path $kind]
    if {[lindex $info 0] < [lindex $best 0]} {
      set best $info
    }
  }
  return $best
}

proc row_report {file from to} {
  sta::redirect_file_append_begin $file
  puts "=== $::side: $from to $to"
  report_checks {*}[row_spec $from $to] -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2
  sta::redirect_file_end
}

# -----------------------------------------------------------------------------
# Own rows
# -----------------------------------------------------------------------------
# The pins to search are found by path: the worst path to every endpoint
# through the pins not yet found names one more pin, until no path within
# the threshold is left. Pin slack properties are not used, because at
# hold those of the view's outputs can read kinder than the worst path
# through them.
proc crossed_pins {direction} {
  set kind [expr {$direction eq "input" ? "in" : "out"}]
  set option [expr {$::side eq "hier" && $direction eq "input" ? "-to" : "-through"}]
  set others [dict create]
  dict for {name entry} $::pins {
    if {[lindex $entry 0] eq $direction} {
      dict set others $name [lindex $entry 1]
    }
  }
  set found {}
  while {[dict size $others]} {
    set paths [worst_paths $option [dict values $others] -slack_max $::threshold]
    if {![llength $paths]} break
    set more 0
    foreach path $paths {
      set name [lindex [path_info $path $kind] 3]
      if {[dict exists $others $name]} {
        dict unset others $name
        lappend found $name
        incr more
      }
    }
    if {!$more} {
      fail "paths through the tile ${direction}s within $::threshold ps name no pin left to search"
    }
  }
  return $found
}

if {$pass eq "scan" || $side eq "flat"} {
  set timed 0
  foreach direction {input output} {
    set option [expr {$side eq "hier" && $direction eq "input" ? "-to" : "-through"}]
    set objects {}
    dict for {name entry} $pins {
      if {[lindex $entry 0] eq $direction} {
        lappend objects [lindex $entry 1]
      }
    }
    incr timed [llength [find_timing_paths $option $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  }
  if {!$timed} {
    fail "no tile pin carries a timed path"
  }
  set searched [dict create input [crossed_pins input] output [crossed_pins output]]

  # Top startpoints of the searched inputs
  set starts [dict create]
  set start_pins [dict create]
  set fanout [dict create]
  foreach name [dict get $searched input] {
    foreach start [get_fanin -to [dict get $tile_leaves $name] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      dict set starts $start_name $start
      dict lappend start_pins $start_name $name
    }
    if {$side eq "flat"} {
      set ends [dict create]
      foreach end [get_fanout -from [dict get $tile_leaves $name] -endpoints_only -flat] {
        dict set ends [get_full_name $end] 1
      }
      dict set fanout $name $ends
    }
  }

  set rows [dict create]
  set listed 0
  foreach name [dict get $searched output] {
    incr listed [output_rows rows $name]
  }
  dict for {start_name start} $starts {
    incr listed [input_rows rows $start [dict get $start_pins $start_name]]
  }
  puts "hier_flat: [llength [dict get $searched input]] inputs from [dict size $starts] startpoints and\
    [llength [dict get $searched output]] outputs within $threshold ps, $listed paths, [dict size $rows] rows"

  set handle [open $work/${side}_pins.tsv.part w]
  puts $handle "pin\tdirection\tsearched"
  dict for {name entry} $pins {
    set direction [lindex $entry 0]
    puts $handle "$name\t$direction\t[expr {$name in [dict get $searched $direction]}]"
  }
  close $handle
  file rename -force $work/${side}_pins.tsv.part $work/${side}_pins.tsv
} else {
  set rows [read_rows $work/hier_rows.tsv]
}

# -----------------------------------------------------------------------------
# Rows of the other side
# -----------------------------------------------------------------------------
if {$side eq "flat" || $pass eq "final"} {
  set other [expr {$side eq "flat" ? "hier" : "flat"}]
  set other_rows [read_rows $work/${other}_rows.tsv]
  set timed 0
  dict for {key row} $other_rows {
    set slack [lindex $row 0]
    if {![finite $slack] || $slack >= $limit || [dict exists $rows $key]} continue
    lassign [split $key "\t"] from to
    keep_row rows $from $to [key_row $from $to] targeted
    incr timed
  }
  puts "hier_flat: $timed rows of the $other session timed on their own"
}
write_rows $work/${side}_rows.tsv $rows

if {$side eq "hier" && $pass eq "scan"} {
  puts "hier_flat: hier scan done in [expr {[clock seconds] - $started}] s"
  exit 0
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
# The flat session ranks the rows to pick the ones it reports, and the
# final hier session writes the table. A row that one side has not timed
# yet ranks first.
set hier_rows [expr {$side eq "hier" ? $rows : $other_rows}]
set flat_rows [expr {$side eq "flat" ? $rows : $other_rows}]
set table {}
foreach key [lsort -unique [concat [dict keys $hier_rows] [dict keys $flat_rows]]] {
  set hier [expr {[dict exists $hier_rows $key] ? [lindex [dict get $hier_rows $key] 0] : "open"}]
  set flat [expr {[dict exists $flat_rows $key] ? [lindex [dict get $flat_rows $key] 0] : "open"}]
  set kept 0
  foreach value [list $hier $flat] {
    if {[finite $value] && $value < $limit} {
      set kept 1
    }
  }
  if {!$kept} continue
  if {[finite $hier] && [finite $flat]} {
    set difference [expr {$hier - $flat}]
    set rank [expr {abs($difference)}]
  } else {
    set difference none
    set rank 1e30
  }
  lappend table [list $key $hier $flat $difference $rank]
}
set table [lsort -real -decreasing -index 4 $table]

if {$side eq "flat"} {
  set handle [open $work/report_rows.tsv.part w]
  file delete $work/paths_flat.rpt
  foreach entry [lrange $table 0 [expr {$reports - 1}]] {
    lassign [split [lindex $entry 0] "\t"] from to
    puts $handle "$from\t$to"
    row_report $work/paths_flat.rpt $from $to
  }
  close $handle
  file rename -force $work/report_rows.tsv.part $work/report_rows.tsv
  puts "hier_flat: flat done in [expr {[clock seconds] - $started}] s"
  exit 0
}

file delete $work/paths_hier.rpt
set handle [open $work/report_rows.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] from to
  row_report $work/paths_hier.rpt $from $to
}
close $handle

set corner [setting TABLE_CORNER]
set handle [open $work/table.tsv.part w]
puts $handle [join {corner check from to hier_ps flat_ps difference_ps flag flat_register hier_slew_ps flat_slew_ps} "\t"]
set beyond 0
set unpaired 0
set high {none - -}
set low {none - -}
foreach entry $table {
  lassign $entry key hier flat difference
  lassign [split $key "\t"] from to
  if {$hier eq "open" || $flat eq "open"} {
    fail "row $from to $to was not timed on both sides"
  }
  set flat_row [dict get $flat_rows $key]
  set hier_row [dict get $hier_rows $key]
  if {$difference eq "none"} {
    set flag unpaired
    incr unpaired
  } elseif {abs($difference) > $tolerance} {
    set flag beyond
    incr beyond
  } else {
    set flag -
  }
  if {$difference ne "none"} {
    if {[lindex $high 0] eq "none" || $difference > [lindex $high 0]} {
      set high [list $difference $from $to]
    }
    if {[lindex $low 0] eq "none" || $difference < [lindex $low 0]} {
      set low [list $difference $from $to]
    }
  }
  puts $handle [join [list $corner $check $from $to [ps $hier] [ps $flat] [ps $difference] $flag \
    [lindex $flat_row 1] [lindex $hier_row 2] [lindex $flat_row 2]] "\t"]
}
close $handle
file rename -force $work/table.tsv.part $work/table.tsv

set handle [open $work/summary.tsv.part w]
puts $handle [join [list $corner $check [llength $table] [ps [lindex $high 0]] [ps [lindex $low 0]] $beyond $unpaired \
  [lindex $high 1] [lindex $high 2] [lindex $low 1] [lindex $low 2]] "\t"]
close $handle
file rename -force $work/summary.tsv.part $work/summary.tsv
puts "hier_flat: $corner $check [llength $table] rows, difference [ps [lindex $high 0]] to [ps [lindex $low 0]] ps, $beyond beyond $tolerance ps, $unpaired unpaired"
puts "hier_flat: hier final done in [expr {[clock seconds] - $started}] s"
exit 0
