# =============================================================================
# channel_cells.tcl
# Logic cells out of the channels between tiles
# =============================================================================

# Channels between neighbouring tiles, over the height of the tile row, as
# boxes in database units
proc tile_channels {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq "vcvt_tile"} {
      lappend boxes [$inst getBBox]
    }
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set channels {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set west [lindex $boxes [expr {$index - 1}]]
    set east [lindex $boxes $index]
    lappend channels [list [$west xMax] [$east yMin] [$east xMin] [$east yMax]]
  }
  return $channels
}

# Placed cells other than buffers, inverters and physical cells that
# overlap a channel
proc channel_logic {channels} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED} ||
        [regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The placer's soft blockages keep the channels for buffers, but legalization
# after repair can still leave logic there (run P31 left a pack register and
# three gates between tiles 3 and 4). Each such cell moves to the nearer band,
# north or south of the tile row, at the same x and two rows clear of it,
# and is legalized there at once, alone and with the channels blocked, since
# the ECO's later buffers may stand in them. Returns the cells moved.
proc move_channel_logic {} {
  set block [ord::get_db_block]
  set channels [tile_channels]
  set moved [channel_logic $channels]
  set clearance [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  foreach inst $moved {
    set box [$inst getBBox]
    lassign [lindex $channels 0] x0 y0 x1 y1
    if {[$box yMin] - $y0 < $y1 - [$box yMax]} {
      set y [expr {$y0 - $clearance - [$box getDY]}]
    } else {
      set y [expr {$y1 + $clearance}]
    }
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set from [format "(%.2f, %.2f)" [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}]]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] $y
    puts [format "channel cells: %s (%s) moved from %s to y %.2f um" \
      [$inst getName] [[$inst getMaster] getName] $from [expr {$y / $microns}]]
  }
  if {[llength $moved] > 0} {
    set blockages [block_channels]
    eco_legalize $moved
    unblock_channels $blockages
  }
  return $moved
}

# Hard placement blockages over the channels while the ECO legalizes, so
# that no moved or new cell is put back into one
proc block_channels {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach channel [tile_channels] {
    lappend blockages [odb::dbBlockage_create $block {*}$channel]
  }
  return $blockages
}

proc unblock_channels {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
