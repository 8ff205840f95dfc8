# =============================================================================
# eco.tcl
# Hold repair on a routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
proc eco_extract {odb spef corners} {
  file delete -force $spef
  if {[catch {exec env ODB=$odb SPEF=$spef openroad -no_init -exit flow/common/extract.tcl >@ stdout 2>@ stderr} message] ||
      ![file exists $spef]} {
    utl::error FLW 53 "extraction of $odb failed: $message"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {pin scene kind} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene -to $pin]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Endpoints whose hold slack at any of the scenes lies under the margin, with
# their worst slack, worst first
proc eco_hold_endpoints {scenes margin} {
  set worst [dict create]
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  set pairs {}
  dict for {pin slack} $worst {
    lappend pairs [list $pin $slack]
  }
  return [lsort -real -index 1 $pairs]
}

# -----------------------------------------------------------------------------
# Buffers at endpoints
# -----------------------------------------------------------------------------
# Buffers go in series in front of each endpoint pin until its hold slack
# meets the margin at every scene. An endpoint whose setup slack at SS would
# fall under the setup guard keeps what it has. The nets of the new buffers
# carry no parasitics until the next extraction, which makes the driver look
# faster, so the estimate errs toward more delay.
proc eco_hold_buffers {prefix scenes margin setup_guard max_buffers} {
  global_route -start_incremental
  set count 0
  set skipped {}
  foreach pair [eco_hold_endpoints $scenes $margin] {
    set pin [lindex $pair 0]
    for {set step 1} {$step <= $max_buffers} {incr step} {
      set hold 1e30
      foreach scene $scenes {
        set hold [expr {min($hold, [eco_slack $pin $scene min])}]
      }
      if {$hold >= $margin} {
        break
      }
      set setup [eco_slack $pin SS max]
      if {$setup < $setup_guard + 30.0} {
        lappend skipped [format "%s hold %.1f setup %.1f" $pin $hold $setup]
        break
      }
      incr count
      insert_buffer -buffer_cell [kit_cell BUFx2 RVT] -load_pins [get_pins $pin] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
  }
  foreach line $skipped {
    puts "eco: left for setup: $line"
  }
  return $count
}

# -----------------------------------------------------------------------------
# Placement and routing of the change
# -----------------------------------------------------------------------------
# Only the new cells move: every other cell is locked around legalization.
# The wires of each net whose pins changed are removed, the global router
# routes those nets alone, and detailed routing repairs around them. The
# global router's incremental mode must be started before the edits, since
# it routes only the nets that change while it runs: in run P11 the nets of
# 36 buffers inserted ahead of it were left without guides or wires.
proc eco_place_and_route {prefix report} {
  set block [ord::get_db_block]
  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched [$iterm getNet]
        }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength [lsort -unique $touched]] nets to reroute"
  global_route -end_incremental -congestion_report_file $report
}

proc eco_detailed_route {report} {
  detailed_route -droute_end_iter 30 -output_drc $report -verbose 1
  set file [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "eco: $markers violations after detailed routing"
  if {$markers > 0} {
    utl::error FLW 52 "$markers routing violations remain, see $report"
  }

  # The router's report counts no net that it never routed
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open > 0} {
    utl::error FLW 56 "$open signal nets have no wires after detailed routing"
  }
}
