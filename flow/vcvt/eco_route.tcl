# =============================================================================
# eco_route.tcl
# Detailed routing of the top's ECO, with a retry after DRT-1231
# =============================================================================
# In run P19 the ECO's detailed routing stopped at 70% of its first
# iteration with DRT-1231 (no access point) on the scan-in pin of a
# register whose nets the ECO had not touched and beside which it had
# placed no buffer. In P20, P22, P24 and P27 every pin named by DRT-1231
# had a wire of its own net from the route stage that ends on a gcell line
# inside the pin, with the pin's preferred access point on the other side
# of that line (the scan pins of SDFHx1, whose M2 shape the router uses to
# join wires). A router worker whose edge is that line reads the wire back,
# takes the pin into the worker and finds no access point for it inside
# its box. The wires of such nets, three or four in each of those runs,
# are removed before the first attempt and routed again from their guides.
#
# The ECO's database with its global routes is saved ahead of detailed
# routing. After DRT-1231 a new session reads it, removes every signal and
# clock wire, keeps the guides and routes again. Any other error ends the
# stage. A route that succeeds passes the same marker and open-net checks
# as the first (eco_detailed_route) and is saved as eco.odb.
#
# Sourced by eco.tcl (procedures only), and run on its own for each
# attempt with ECO_ROUTE_WIRES set.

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

# Legalization of the given cells alone
proc eco_legalize {free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $free && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# As eco_place_and_route of the common ECO procedures, for a list of cells
# in place of a name prefix, since setup repair adds buffers under names
# of its own and sizes cells in place: only the changed cells move, and
# the wires of every net on them are removed before the incremental
# global route. The cells taken out of the channels were legalized when
# they moved and keep their sites.
proc eco_place_and_route_changed {changed report {moved {}}} {
  set touched {}
  set free {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched $net
      }
    }
    if {$inst ni $moved} {
      lappend free $inst
    }
  }
  eco_legalize $free
  check_placement -verbose
  set intruders [channel_logic [tile_channels]]
  if {[llength $intruders] > 0} {
    utl::error FLW 74 "[llength $intruders] logic cells left in the channels: [lmap inst $intruders {$inst getName}]"
  }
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

# A wire segment that ends on a gcell line inside a pin shape, with every
# preferred access point of the pin beyond that line
proc eco_route_stranded_end {low high pin lines} {
  lassign $pin pin_low pin_high points
  foreach axis {0 1} {
    if {[lindex $low $axis] > [lindex $pin_high $axis] || [lindex $high $axis] < [lindex $pin_low $axis]} {
      return 0
    }
  }
  foreach axis {0 1} {
    foreach end [list [lindex $low $axis] [lindex $high $axis]] side {1 -1} {
      if {$end <= [lindex $pin_low $axis] || $end >= [lindex $pin_high $axis] ||
          ![dict exists [lindex $lines $axis] $end]} {
        continue
      }
      set beyond 1
      foreach point $points {
        if {([lindex $point $axis] - $end) * $side >= 0} {
          set beyond 0
        }
      }
      if {$beyond} {
        return 1
      }
    }
  }
  return 0
}

# Nets with a wire that ends on a gcell line inside one of their pins, away
# from every preferred access point of that pin
proc eco_route_stranded_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines {}
  foreach coordinates [list [$grid getGridX] [$grid getGridY]] {
    set axis_lines [dict create]
    foreach coordinate $coordinates {
      dict set axis_lines $coordinate 1
    }
    lappend lines $axis_lines
  }

  set stranded {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [dict create]
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      set points {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        lappend points [list [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
      }
      if {[llength $points] == 0} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        dict lappend pins [$layer getName] \
          [list [list [$rect xMin] [$rect yMin]] [list [$rect xMax] [$rect yMax]] $points [$iterm getName]]
      }
    }
    if {[dict size $pins] == 0} {
      continue
    }
    $iterator begin [$net getWire]
    set pin_name ""
    while {$pin_name eq "" && [$iterator getNextPath $path]} {
      while {$pin_name eq "" && [$iterator getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {[$segment isVia] || ![dict exists $pins [[$segment getTechLayer] getName]]} {
          continue
        }
        set low [list [$segment xMin] [$segment yMin]]
        set high [list [$segment xMax] [$segment yMax]]
        foreach pin [dict get $pins [[$segment getTechLayer] getName]] {
          if {[eco_route_stranded_end $low $high $pin $lines]} {
            set pin_name [lindex $pin 3]
            break
          }
        }
      }
    }
    if {$pin_name ne ""} {
      puts "eco: [$net getName] ends on a gcell line inside $pin_name, away from its access points"
      lappend stranded $net
    }
  }
  return $stranded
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

# One attempt in a session of its own, from the saved global routes, which
# keeps the router's memory out of this session. Returns the session's exit
# status.
proc eco_route_session {wires report} {
  if {![catch {exec env ECO_ROUTE_WIRES=$wires ECO_ROUTE_REPORT=$report \
      openroad -no_init -exit flow/vcvt/eco_route.tcl >@ stdout 2>@ stderr} message options]} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    utl::error FLW 59 "ECO routing session did not run: $message"
  }
  return [lindex $code 2]
}

# Detailed routing of the ECO, with one retry from the saved global routes.
# Both attempts run in sessions of their own, and the one that routes clean
# saves eco.odb, so the caller saves nothing after it.
proc eco_route {report} {
  global build_dir
  file delete -force $build_dir/eco.groute.odb $build_dir/eco.odb
  set stranded [eco_route_stranded_nets]
  foreach net $stranded {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires removed from [llength $stranded] nets that end on a gcell line inside a pin"
  write_db $build_dir/eco.groute.odb
  set status [eco_route_session kept $report]
  if {$status == 2} {
    puts "eco: routing attempt 2, every wire removed"
    set status [eco_route_session all $report]
  }
  if {$status != 0 || ![file exists $build_dir/eco.odb]} {
    utl::error FLW 59 "ECO detailed routing failed, exit status $status"
  }
  puts "eco: detailed routing clean"
}

# -----------------------------------------------------------------------------
# An attempt in a session of its own
# -----------------------------------------------------------------------------
# ECO_ROUTE_WIRES=kept routes with the saved wires and ECO_ROUTE_WIRES=all
# removes every signal and clock wire first. Exits 0 with eco.odb saved,
# 2 after DRT-1231 and 1 on any other error.
if {[info exists ::env(ECO_ROUTE_WIRES)]} {
  set build_dir $::env(BUILD_DIR)
  source flow/common/kit.tcl
  source flow/common/stage.tcl
  source flow/common/eco.tcl
  source flow/vcvt/setup.tcl
  set_thread_count $::env(THREADS)
  read_db $build_dir/eco.groute.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  if {$::env(ECO_ROUTE_WIRES) eq "all"} {
    eco_route_destroy_all
  }
  set failing [eco_route_attempt $::env(ECO_ROUTE_REPORT)]
  if {[llength $failing] > 0} {
    puts "eco: detailed routing stopped on DRT-1231 at [join $failing {, }]"
    exit 2
  }
  flow_save eco
  exit 0
}
