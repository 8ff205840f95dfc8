# =============================================================================
# write_netlist.tcl
# Netlist of a placed database for the shift simulation
# =============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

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

# Physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
