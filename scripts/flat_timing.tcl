# =============================================================================
# flat_timing.tcl
# Flat timing and clock skew across top and tiles
# =============================================================================

set started [clock seconds]
set failures {}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {name path} {
  if {$path eq ""} {
    error "missing input: $name is not set"
  }
  if {![file readable $path]} {
    error "missing input: $name $path"
  }
}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat_timing: FAIL $reason"
}

# The tile copy that holds a pin or net, or top. Reports escape the
# brackets of the tile's instance name.
proc part_of {name} {
  set name [string map {\\ {}} $name]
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
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f $value]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set corner       [setting FLAT_CORNER]
set sdc          [setting FLAT_SDC]
set top_netlist  [setting FLAT_TOP_NETLIST]
set top_spef     [setting FLAT_TOP_SPEF]
set tile_netlist [setting FLAT_TILE_NETLIST]
set tile_spefs   [setting FLAT_TILE_SPEF]
set no_top_spef  [setting FLAT_NO_TOP_SPEF 0]
set sram_liberty [setting FLAT_SRAM_LIBERTY build/sram/fakeregfile_128x64.lib]
set skew_limit   [setting FLAT_SKEW_LIMIT 100]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
set path_count   [setting FLAT_PATH_COUNT 50]

if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not '$corner'"
}
need_file FLAT_SDC $sdc
need_file FLAT_TOP_NETLIST $top_netlist
need_file FLAT_TILE_NETLIST $tile_netlist
need_file FLAT_SRAM_LIBERTY $sram_liberty
if {![llength $tile_spefs]} {
  error "missing input: FLAT_TILE_SPEF is not set"
}
foreach file $tile_spefs {
  need_file FLAT_TILE_SPEF $file
}

# A placed top has no extracted parasitics. Running without them must be
# asked for by name, so that a missing top SPEF never passes unnoticed.
if {$top_spef ne "" && $no_top_spef} {
  error "FLAT_TOP_SPEF and FLAT_NO_TOP_SPEF=1 are both set"
}
if {$top_spef eq "" && !$no_top_spef} {
  error "missing input: FLAT_TOP_SPEF is not set (FLAT_NO_TOP_SPEF=1 runs without it)"
}
if {$top_spef ne ""} {
  need_file FLAT_TOP_SPEF $top_spef
}

set mode [file rootname [file tail $sdc]]
set shift_enable [setting FLAT_SHIFT_ENABLE [expr {[string match *_shift $mode] ? "scan_en" : ""}]]
set report_dir [setting FLAT_REPORT_DIR build/flat/${mode}_[string tolower $corner]]
file mkdir $report_dir
sta::set_thread_count [setting FLAT_THREADS 3]
puts "flat_timing: corner $corner, constraints $sdc, reports in $report_dir"

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# One corner only, every Vt flavour. The tile's own Liberty model is never
# read, so its registers are timed from its netlist.
source scripts/kit_liberty.tcl
read_kit_liberty $corner

# The SRAM has a typical view only. The mode's SDC derates it.
read_liberty $sram_liberty

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist

sta::redirect_string_begin
set linked [catch {link_design vcvt} message]
set link_log [sta::redirect_string_end]
if {$linked || !$message} {
  error "link_design vcvt failed: $message $link_log"
}

# Filler and tap cells have no Liberty and become empty black boxes. Any
# other missing cell is a link error.
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
      error "link: $line"
    }
  }
}

if {[llength [get_lib_cells -quiet */vcvt_tile]]} {
  error "a Liberty model of vcvt_tile is loaded, so the tile is not timed flat"
}

set tiles {}
foreach instance [get_cells -hierarchical -filter "ref_name == vcvt_tile"] {
  if {![get_property $instance is_hierarchical]} {
    error "link: [get_full_name $instance] is a leaf cell, not the tile's netlist"
  }
  lappend tiles [get_full_name $instance]
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  error "link: no vcvt_tile instance in $top_netlist"
}
puts "flat_timing: [llength $tiles] tile copies linked from $tile_netlist"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "flat_timing: top read without parasitics (FLAT_NO_TOP_SPEF=1), its nets carry pin loads only"
}

# One SPEF for every copy, or one a copy in instance order
if {[llength $tile_spefs] == 1} {
  set tile_spefs [lrepeat [llength $tiles] $tile_spefs]
}
if {[llength $tile_spefs] != [llength $tiles]} {
  error "FLAT_TILE_SPEF names [llength $tile_spefs] files for [llength $tiles] tile copies"
}
source scripts/spef_ports.tcl
foreach tile $tiles file [grounded_port_spefs $tile_spefs $report_dir] {
  read_spef -path $tile $file
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The SDC sees a built tree, so its port budgets count from the mean clock
# arrival. In a flat session that mean takes in the tiles' registers too.
set ::clock_tree_built 1

# In shift the scan enable's case moves from the port to its loads other
# than the clock gates' SE pins (flow/common/shift_case.tcl). Held at the
# port it disables the kit ICG's rising-edge arc in OpenSTA and leaves
# every gated register without a clock.
source flow/common/shift_case.tcl
sta::redirect_string_begin
if {$shift_enable ne ""} {
  set read_failed [catch {read_shift_sdc $sdc $shift_enable} message]
} else {
  set read_failed [catch {read_sdc $sdc} message]
}
set sdc_log [sta::redirect_string_end]
if {$read_failed} {
  error "$sdc: $message"
}
foreach line [regexp -all -inline -line {^shift_case:.*$} $sdc_log] {
  puts "flat_timing: $line"
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
foreach line $sdc_warnings {
  puts "flat_timing: $sdc: $line"
}
if {[llength $sdc_warnings]} {
  fail "[llength $sdc_warnings] warnings while reading $sdc"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitic annotation
# -----------------------------------------------------------------------------
# Drivers are counted by the part that holds them. Without a top SPEF the
# nets that cross a tile edge are only partly annotated, so partial
# drivers are judged only when the top SPEF was read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $report_dir/unannotated.rpt w]
puts $handle $annotation
close $handle

# A driver whose net has no load has no wire to annotate.
proc dangling {name} {
  if {[catch {set pin [get_pins $name]}] || [llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
}

set parts [concat top $tiles]
foreach part $parts {
  set missing($part) 0
  set partial($part) 0
}
set dangling_drivers 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)} $line -> pin]} {
    if {[dangling $pin]} {
      incr dangling_drivers
    } else {
      incr ${section}([part_of $pin])
    }
  }
}
puts "unannotated_drivers: $dangling_drivers with no load, not judged"
foreach part $parts {
  set count $missing($part)
  if {$top_spef ne ""} {
    incr count $partial($part)
  }
  puts [format "unannotated_drivers: %-18s %6d unannotated, %5d partial" $part $missing($part) $partial($part)]
  if {$part eq "top" && $top_spef eq ""} {
    continue
  }
  if {$count > $unannotated_limit} {
    fail "$part has $count drivers without parasitics (limit $unannotated_limit)"
  }
}

# -----------------------------------------------------------------------------
# Unclocked and unconstrained pins
# -----------------------------------------------------------------------------
# Counted by check_setup. Every register clock pin must see a clock and
# every endpoint must be constrained. An endpoint may be left unconstrained
# only in the fanout of the pins listed here for its mode, with the reason.
set unconstrained_allowed {
  *_func {g_tile[*].u_tile/scan_in[*] g_tile[*].u_tile/scan_out[*]}
  "the func SDC cuts the paths through the tile scan pins, which carry nothing with scan_en low"
}

proc check_setup_list {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set text [sta::redirect_string_end]
  set names {}
  set expected 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) } $line -> count]} {
      set expected $count
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } else {
      error "check_setup $option: unparsed line '$line'"
    }
  }
  if {[llength $names] != $expected} {
    error "check_setup $option: [llength $names] names listed for a count of $expected"
  }
  return $names
}

set unclocked_pins [check_setup_list -no_clock]
puts "unclocked_pins: [llength $unclocked_pins] (check_setup -no_clock)"
if {[llength $unclocked_pins]} {
  fail "[llength $unclocked_pins] register clock pins have no clock, first [lindex $unclocked_pins 0]"
}

set exempt [dict create]
foreach {allowed_mode through reason} $unconstrained_allowed {
  if {![string match $allowed_mode $mode]} continue
  set pins [get_pins $through]
  foreach endpoint [get_fanout -from $pins -endpoints_only -flat] {
    dict set exempt [get_full_name $endpoint] $reason
  }
  puts "unconstrained_endpoints: [dict size $exempt] allowed in the fanout of $through, $reason"
}

set unconstrained {}
set allowed 0
foreach name [check_setup_list -unconstrained_endpoints] {
  if {[dict exists $exempt $name]} {
    incr allowed
  } else {
    lappend unconstrained $name
  }
}
set handle [open $report_dir/unconstrained.rpt w]
puts $handle [join $unconstrained "\n"]
close $handle
puts "unconstrained_endpoints: [llength $unconstrained], $allowed allowed by list"
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
puts "setup_slack_ps: [ps $setup_slack], $setup_failing failing endpoints"
puts "hold_slack_ps: [ps $hold_slack], $hold_failing failing endpoints"

if {$setup_slack < 0} {
  fail "setup slack [ps $setup_slack] ps at $corner, $setup_failing failing endpoints"
}
if {$hold_slack < 0} {
  fail "hold slack [ps $hold_slack] ps at $corner, $hold_failing failing endpoints"
}

# Paths that start and end in one tile, the part of flat timing that the
# tile's own margins must cover
set tile_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[part_of [get_full_name $pin]] ne "top"} {
    lappend tile_clock_pins $pin
  }
}
set tile_data_pins {}
foreach pin [sta::all_registers -data_pins] {
  if {[part_of [get_full_name $pin]] ne "top"} {
    lappend tile_data_pins $pin
  }
}
foreach {side name} {max setup min hold} {
  sta::redirect_file_begin $report_dir/tile_$name.rpt
  report_checks -from $tile_clock_pins -to $tile_data_pins -path_delay $side -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  set handle [open $report_dir/tile_$name.rpt r]
  set tile_slack($name) none
  regexp -line {^\s*(-?[0-9.]+)\s+slack} [read $handle] -> tile_slack($name)
  close $handle
}
puts "tile_internal_slack_ps: setup [ps $tile_slack(setup)], hold [ps $tile_slack(hold)]"

foreach {side name} {max setup min hold} {
  sta::redirect_file_begin $report_dir/$name.rpt
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# Slack of every top-level endpoint within FLAT_ENDPOINT_SLACK ps, for the
# top's ECO stage, one line per check: setup or hold, pin, slack in ps
set endpoints_file [setting FLAT_ENDPOINTS]
if {$endpoints_file ne ""} {
  set handle [open $endpoints_file.tmp w]
  foreach {side name} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max [setting FLAT_ENDPOINT_SLACK 100]] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[part_of $pin] eq "top"} {
        puts $handle [format "%s\t%s\t%.2f" $name $pin [get_property $path slack]]
      }
    }
  }
  close $handle
  file rename -force $endpoints_file.tmp $endpoints_file
}

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------
# Every register clock pin and every SRAM clock pin of both levels. The
# arrival of each is the mean of its early and late rising arrivals, so the
# 5% derates cancel and the spread is the tree's own skew. check_setup
# takes a pin that sees only the falling edge as clocked, so a clock gate
# that passes no rising edge is caught here only.
set sinks [sta::all_registers -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $sram -filter "is_clock == 1"] {
    lappend sinks $pin
  }
}

set handle [open $report_dir/clock_arrival.rpt w]
puts $handle [format "%-10s %-10s %9s %9s %9s  %s" clock part early late arrival pin]
set unclocked 0
set seen [dict create]
set arrivals [dict create]
set tile_arrivals [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![finite $early] || ![finite $late]} {
    incr unclocked
    puts $handle [format "%-10s %-10s %9s %9s %9s  %s" - - - - - $name]
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set part [part_of $name]
  if {$part ne "top"} {
    dict lappend tile_arrivals $part $arrival
    set part tile
  }
  foreach clock $clocks {
    set clock_name [get_property $clock name]
    dict lappend arrivals $clock_name $arrival
    dict lappend arrivals $clock_name/$part $arrival
    puts $handle [format "%-10s %-10s %9.1f %9.1f %9.1f  %s" $clock_name $part $early $late $arrival $name]
  }
}
close $handle

if {$unclocked} {
  fail "$unclocked register or SRAM clock pins see no rising clock edge"
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

foreach clock [all_clocks] {
  set clock [get_property $clock name]
  if {![dict exists $arrivals $clock]} continue
  set values [dict get $arrivals $clock]
  set line [format "clock_spread_ps: %-8s %7s over %5d pins," $clock [ps [spread $values]] [llength $values]]
  foreach part {top tile} {
    if {[dict exists $arrivals $clock/$part]} {
      set part_values [dict get $arrivals $clock/$part]
      append line [format " %s %s (%.1f to %.1f, %d pins)" $part [ps [spread $part_values]] \
        [tcl::mathfunc::min {*}$part_values] [tcl::mathfunc::max {*}$part_values] [llength $part_values]]
    }
  }
  puts $line
  if {[spread $values] > $skew_limit} {
    fail "clock $clock arrivals spread over [ps [spread $values]] ps (limit $skew_limit)"
  }
}

# Insertion from the first cells on each tile's clock pin to its registers.
# A hierarchical pin has no arrival of its own in OpenSTA.
foreach tile $tiles {
  if {![dict exists $tile_arrivals $tile]} continue
  set entries {}
  set loads [[get_nets $tile/clk] pin_iterator]
  while {[$loads has_next]} {
    set pin [$loads next]
    if {[$pin is_leaf] && [$pin is_load]} {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {[finite $early] && [finite $late]} {
        lappend entries [expr {($early + $late) / 2.0}]
      }
    }
  }
  $loads finish
  if {![llength $entries]} continue
  set entry [tcl::mathfunc::min {*}$entries]
  set inside [dict get $tile_arrivals $tile]
  puts [format "tile_insertion_ps: %-18s pin %7.1f, registers %.1f to %.1f" $tile $entry \
    [expr {[tcl::mathfunc::min {*}$inside] - $entry}] [expr {[tcl::mathfunc::max {*}$inside] - $entry}]]
}

sta::redirect_file_begin $report_dir/clock_skew.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end
puts "clock_skew_ps: setup [ps [worst_clock_skew -setup]], hold [ps [worst_clock_skew -hold]] (report_clock_skew)"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
puts "flat_timing: run time [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  puts "flat_timing: FAIL ([llength $failures] checks)"
  exit 1
}
puts "flat_timing: PASS"
exit 0
