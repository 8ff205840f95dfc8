# =============================================================================
# eco_route.tcl
# Detailed routing of the top's ECO, with a retry after DRT-1231
# =============================================================================
# In run P19 the ECO's detailed routing stopped at 70% of its first
# iteration with DRT-1231 (no access point) on the scan-in pin of a
# register whose net the ECO had not touched; its old wire blocked the
# pin once the new buffers were legalized beside it. The ECO's database
# with its global routes is saved ahead of detailed routing. After
# DRT-1231 a new session reads it, removes the wires of every signal net
# on the cells named in the errors so far, and routes again from the
# guides. The last attempt removes every signal wire and keeps the guides.
# Any other error ends the stage. A route that succeeds passes the same
# marker and open-net checks as the first (eco_detailed_route) and is
# saved as eco.odb.
#
# Sourced by eco.tcl (procedures only), and run on its own for a retry
# with ECO_ROUTE_RETRY set to the file that lists the failing pins.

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

# Wires removed from the signal nets on the cells of the given pins, or
# from every signal net when the list holds "all" or an unparsed error
proc eco_route_destroy {pins} {
  set block [ord::get_db_block]
  set nets {}
  if {"all" in $pins || "unparsed" in $pins} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  } else {
    foreach pin $pins {
      # The database keeps the netlist's escapes, as in g_lane\[5\], and
      # the log shows them; a name without them is tried both ways.
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set plain [string map {\\ {}} $name]
      set inst NULL
      foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        if {$inst eq "NULL"} {
          set inst [$block findInst $candidate]
        }
      }
      if {$inst eq "NULL"} {
        puts "eco: DRT-1231 names $pin, whose cell is not in the database, so every wire goes"
        return [eco_route_destroy all]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend nets $net
        }
      }
    }
  }
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires removed from $count nets for the retry"
}

# Detailed routing of the ECO with up to two retries in new sessions, each
# from the saved global routes. Saves eco.odb, from this session or from
# the retry's, so the caller saves nothing after it.
proc eco_route {report} {
  global build_dir
  file delete -force $build_dir/eco.groute.odb $build_dir/eco.odb
  write_db $build_dir/eco.groute.odb
  set pins [eco_route_attempt $report]
  if {[llength $pins] == 0} {
    flow_save eco
    return
  }
  set list $build_dir/eco.route_pins
  for {set attempt 2} {$attempt <= 3} {incr attempt} {
    puts "eco: detailed routing stopped on DRT-1231 at [join $pins {, }]"
    if {$attempt == 3} {
      set pins [concat $pins all]
    }
    set handle [open $list w]
    puts $handle [join $pins "\n"]
    close $handle
    puts "eco: routing attempt $attempt"
    set code [catch {exec env ECO_ROUTE_RETRY=$list ECO_ROUTE_REPORT=$report \
      openroad -no_init -exit flow/vcvt/eco_route.tcl >@ stdout 2>@ stderr} message options]
    if {!$code && [file exists $build_dir/eco.odb]} {
      puts "eco: routing attempt $attempt routed clean"
      return
    }
    set handle [open $list r]
    set next [split [string trim [read $handle]] "\n"]
    close $handle
    set status {}
    if {[dict exists $options -errorcode]} {
      set status [dict get $options -errorcode]
    }
    if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 2} {
      utl::error FLW 59 "ECO routing attempt $attempt failed: $message"
    }
    set pins [lsort -unique [concat $pins $next]]
  }
  utl::error FLW 60 "ECO detailed routing stopped on DRT-1231 in three attempts"
}

# -----------------------------------------------------------------------------
# A retry in a session of its own
# -----------------------------------------------------------------------------
# Exits 0 with eco.odb saved, 2 after DRT-1231 with the list extended by
# the new pins, and 1 on any other error.
if {[info exists ::env(ECO_ROUTE_RETRY)]} {
  set build_dir $::env(BUILD_DIR)
  source flow/common/kit.tcl
  source flow/common/stage.tcl
  source flow/common/eco.tcl
  source flow/vcvt/setup.tcl
  set_thread_count $::env(THREADS)
  read_db $build_dir/eco.groute.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set handle [open $::env(ECO_ROUTE_RETRY) r]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  eco_route_destroy $pins
  set failing [eco_route_attempt $::env(ECO_ROUTE_REPORT)]
  if {[llength $failing] > 0} {
    set handle [open $::env(ECO_ROUTE_RETRY) w]
    puts $handle [join $failing "\n"]
    close $handle
    exit 2
  }
  flow_save eco
  exit 0
}
