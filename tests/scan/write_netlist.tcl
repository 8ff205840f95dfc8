# =============================================================================
# write_netlist.tcl
# Netlist of a flow database for the shift simulation
# =============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Cells in front of a pin back to the first cell that is not a buffer or an
# inverter, given as the count and that cell's output pin
proc link_cells {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [signal_pins [$driver getInst] INPUT]
    if {[llength $inputs] != 1} {
      return [list $count $driver]
    }
    incr count
    set net [[lindex $inputs 0] getNet]
  }
  return [list $count ""]
}

proc scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# -----------------------------------------------------------------------------
# Scan links
# -----------------------------------------------------------------------------
# Hold repair strings buffers into the links between flip-flops after
# stitching. They stay in the netlist and are simulated like any other cell.
set links 0
set buffered 0
set buffers 0
set longest 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  lassign [link_cells [[$inst findITerm SI] getNet]] count source
  if {$source eq "" || ![scan_flop [$source getInst]] || [[$source getMTerm] getName] ne "QN"} continue
  incr links
  if {$count > 0} {
    incr buffered
    incr buffers $count
  }
  set longest [expr {max($longest, $count)}]
}
puts "write_netlist: $links links between flip-flops, $buffered of them through $buffers buffers and inverters, at most $longest in one link"

# -----------------------------------------------------------------------------
# Broken chain
# -----------------------------------------------------------------------------
# A broken chain for the bench's own check: the flip-flop at the given place
# of a chain takes its own output again, as before stitching.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  lassign $::env(SCAN_BREAK) broken_chain position
  set handle [open $::env(CHAINS) r]
  set chain ""
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {$chain == $broken_chain && [regexp {^\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  set inst [$block findInst [lindex $names $position]]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  puts "write_netlist: chain $broken_chain broken at [$inst getName]"
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Taps, fill and decaps have supply pins alone and no Liberty view, so they
# are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set removed {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr removed $name
  }
}
puts "write_netlist: physical cells left out: [expr {[dict size $removed] ? [lsort -stride 2 $removed] : {none}}]"
write_verilog -remove_cells $physical $::env(NETLIST)
