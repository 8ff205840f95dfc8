# =============================================================================
# eco_route.tcl
# Detailed routing of the top's ECO, with a retry after DRT-1231
# =============================================================================
# In run P19 the ECO's detailed routing stopped at 70% of its first
# iteration with DRT-1231 (no access point) on the scan-in pin of a
# register whose nets the ECO had not touched and beside which it had
# placed no buffer. The ECO's database
# with its global routes is saved ahead of detailed routing. After
# DRT-1231 a new session reads it, removes every signal and clock wire,
# keeps the guides and routes again. In P20 a retry that removed only the
# wires of the failing register's five nets stopped on DRT-1231 at the
# next register of the same group (lane_seed[36], 1 um away, untouched by
# the ECO), so the retry removes every wire. Any other error ends the
# stage. A route that succeeds passes the same marker and open-net checks
# as the first (eco_detailed_route) and is saved as eco.odb.
#
# Sourced by eco.tcl (procedures only), and run on its own for the retry
# with ECO_ROUTE_RETRY set.

# -----------------------------------------------------------------------------
# Placement of the changed cells
# -----------------------------------------------------------------------------
# The cells that the ECO added or changed in master, against the masters
# by name taken before the edits
proc eco_changed_insts {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# As eco_place_and_route of the common ECO procedures, for a list of cells
# in place of a name prefix, since setup repair adds buffers under names
# of its own and sizes cells in place: only the changed cells move, and
# the wires of every net on them are removed before the incremental
# global route.
proc eco_place_and_route_changed {changed report} {
  set locked {}
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $report
}

# -----------------------------------------------------------------------------
# Detailed routing with a retry
# -----------------------------------------------------------------------------
# Pins named in the DRT-1231 errors of a log text, as instance and
# terminal names. The error is seen twice, as the logged line with the pin
# and as the Tcl error, whose text is the bare code, so the word
# "unparsed" stands for the pins only when DRT-1231 is seen and no line
# names a pin.
proc eco_route_failing_pins {text} {
  set pins {}
  set seen 0
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    set seen 1
    foreach token [regexp -all -inline {\S+/\S+} $line] {
      lappend pins [string trim $token {.,;:()'"`}]
    }
  }
  if {$seen && [llength $pins] == 0} {
    lappend pins unparsed
  }
  return [lsort -unique $pins]
}

# One detailed route of the session's database. Returns an empty list on
# success, the failing pins after DRT-1231, and ends the stage on any
# other error.
proc eco_route_attempt {report} {
  utl::teeStringBegin
  set failed [catch {eco_detailed_route $report} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [eco_route_failing_pins "$text\n$message"]
  if {[llength $pins] == 0} {
    utl::error FLW 57 "ECO detailed routing failed: $message"
  }
  return $pins
}

# Wires removed from every signal and clock net; the guides stay
proc eco_route_destroy_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires removed from $count nets for the retry"
}

# Detailed routing of the ECO, with one retry in a new session from the
# saved global routes. Saves eco.odb, from this session or from the
# retry's, so the caller saves nothing after it.
proc eco_route {report} {
  global build_dir
  file delete -force $build_dir/eco.groute.odb $build_dir/eco.odb
  write_db $build_dir/eco.groute.odb
  set pins [eco_route_attempt $report]
  if {[llength $pins] == 0} {
    flow_save eco
    return
  }
  puts "eco: detailed routing stopped on DRT-1231 at [join $pins {, }]"
  puts "eco: routing attempt 2, every wire removed"
  if {[catch {exec env ECO_ROUTE_RETRY=1 ECO_ROUTE_REPORT=$report \
      openroad -no_init -exit flow/vcvt/eco_route.tcl >@ stdout 2>@ stderr} message] ||
      ![file exists $build_dir/eco.odb]} {
    utl::error FLW 59 "ECO routing attempt 2 failed: $message"
  }
  puts "eco: routing attempt 2 routed clean"
}

# -----------------------------------------------------------------------------
# A retry in a session of its own
# -----------------------------------------------------------------------------
# Exits 0 with eco.odb saved and 1 on any error, DRT-1231 included.
if {[info exists ::env(ECO_ROUTE_RETRY)]} {
  set build_dir $::env(BUILD_DIR)
  source flow/common/kit.tcl
  source flow/common/stage.tcl
  source flow/common/eco.tcl
  source flow/vcvt/setup.tcl
  set_thread_count $::env(THREADS)
  read_db $build_dir/eco.groute.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  eco_route_destroy_all
  set failing [eco_route_attempt $::env(ECO_ROUTE_REPORT)]
  if {[llength $failing] > 0} {
    utl::error FLW 60 "ECO detailed routing stopped on DRT-1231 again, at [join $failing {, }]"
  }
  flow_save eco
  exit 0
}
