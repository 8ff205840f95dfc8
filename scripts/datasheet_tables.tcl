# =============================================================================
# datasheet_tables.tcl
# Grid, pins and freeze copies read from final databases
# =============================================================================
#
# Usage: DATASHEET_TOP_ODB=build/vcvt/final.odb DATASHEET_TILE_ODB=build/vcvt_tile/final.odb \
#   DATASHEET_RAW=build/tables/raw openroad -no_init -exit scripts/datasheet_tables.tcl
# Writes tab-separated records that scripts/datasheet_tables.py turns into
# the datasheet's tables.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing input: $name is not set"
  }
  return $::env($name)
}

set raw [setting DATASHEET_RAW]
file mkdir $raw
set handle [open $raw/layout.tsv.tmp w]

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc box_um {box} {
  return [join [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}

# -----------------------------------------------------------------------------
# Outline, macros, supply wires and pins of one level
# -----------------------------------------------------------------------------
# Each line: record kind, level, then the fields named in datasheet_tables.py.
proc dump_level {handle level block} {
  set ::dbu [$block getDbUnitsPerMicron]
  puts $handle "die\t$level\t[box_um [$block getDieArea]]"
  puts $handle "core\t$level\t[box_um [$block getCoreArea]]"

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $handle "macro\t$level\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t[box_um [$inst getBBox]]"
    }
  }

  # Stripes and rails only. Other special shapes, such as the router's
  # fill on M3, are counted but not listed.
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set shape [$box getWireShapeType]
        set layer [[$box getTechLayer] getName]
        if {$shape in {STRIPE FOLLOWPIN}} {
          puts $handle "swire\t$level\t[$net getName]\t$layer\t$shape\t[box_um $box]"
        } else {
          dict incr ::other_shapes "$level\t[$net getName]\t$layer\t$shape"
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle "pin\t$level\t[$bterm getName]\t[$bterm getSigType]\t[$bterm getIoType]\t[[$box getTechLayer] getName]\t[box_um $box]"
      }
    }
  }
}

set ::other_shapes [dict create]

set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db [setting DATASHEET_TILE_ODB]
dump_level $handle vcvt_tile [[$tile_db getChip] getBlock]
odb::dbDatabase_destroy $tile_db

# The top is read as the design, so that routed lengths can be reported.
read_db [setting DATASHEET_TOP_ODB]
set block [ord::get_db_block]
dump_level $handle vcvt $block

dict for {key count} $::other_shapes {
  puts $handle "other_swire\t$key\t$count"
}

# -----------------------------------------------------------------------------
# Ready copies
# -----------------------------------------------------------------------------
# The copies are the registers whose data input follows the wp_ready port
# through buffers. From each copy's output the loads are followed through
# buffers and inverters to tile freeze pins and band logic. Scan inputs
# are left out because they carry nothing with scan_en low.
proc signal_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] &&
                [llength [signal_input $inst]] == 1 && [llength [signal_output $inst]] == 1}]
}

# Loads of a net behind buffers, as {iterm nets buffers}
proc loads {net nets buffers} {
  set found {}
  lappend nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[signal_output $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads $next $nets [concat $buffers [list [$inst getName]]]]
      }
    } else {
      lappend found [list $iterm $nets $buffers]
    }
  }
  return $found
}

set ready [$block findBTerm wp_ready]
if {$ready eq "NULL"} {
  error "the top has no wp_ready port"
}
set copies {}
foreach load [loads [$ready getNet] {} {}] {
  set iterm [lindex $load 0]
  if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
    lappend copies [$iterm getInst]
  }
}
if {![llength $copies]} {
  error "no register follows the wp_ready port"
}

set routed_nets {}
foreach copy $copies {
  set outputs [signal_output $copy]
  puts $handle "copy\t[$copy getName]\t[[$copy getMaster] getName]\t[$copy getOrient]\t[box_um [$copy getBBox]]"
  foreach output $outputs {
    set pin_box [$output getBBox]
    foreach load [loads [$output getNet] {} {}] {
      lassign $load iterm nets buffers
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SI SE}} continue
      set load_box [$iterm getBBox]
      puts $handle "copy_load\t[$copy getName]\t[[$output getMTerm] getName]\t[box_um $pin_box]\t[$inst getName]\t[[$inst getMaster] getName]\t$pin\t[box_um $load_box]\t[join $nets ,]\t[join $buffers ,]"
      lappend routed_nets {*}$nets
    }
  }
}
close $handle

# Routed length of every net from a copy to its loads
set routed_nets [lsort -unique [string map {\\ {}} $routed_nets]]
report_wire_length -net $routed_nets -detailed_route -file $raw/copy_nets.csv

file rename -force $raw/layout.tsv.tmp $raw/layout.tsv
puts "datasheet_tables: [llength $copies] ready copies, layout records in $raw/layout.tsv"
