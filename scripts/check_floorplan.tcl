# =============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# =============================================================================
#
# LEVEL=vcvt_tile ODB=build/vcvt_tile/global_place.odb \
#   openroad -no_init -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set targets {
  vcvt_tile {
    max_routing_layer M6
    top_supply_layer  M6
    utilization       0.58
    utilization_band  0.02
    sides {
      north {clk rst_n in_*}
      south {out_* freeze}
      west  {scan_*}
    }
    chains      4
    chain_limit 700
    async_ports {}
    macros      {}
    halo_macros {}
  }
  vcvt {
    max_routing_layer M7
    top_supply_layer  M9
    aspect            2.0
    aspect_band       0.01
    channel_limit     12.0
    sides {
      north {clk rst_n ld_* op_*}
      south {wp_*}
      west  {apb_* scan_*}
    }
    chains      39
    chain_limit 700
    async_ports {rst_n apb_rst_n}
    macros      {vcvt_tile 8 fakeregfile_128x64 8}
    halo_macros {fakeregfile_128x64}
    lane_pins   {ld_data 64 wp_data 64}
    centre_pins {clk rst_n op_*}
  }
}

set level $::env(LEVEL)
set odb   $::env(ODB)
if {![dict exists $targets $level]} {
  puts "check_floorplan: no targets for level $level"
  exit 2
}
set target [dict get $targets $level]

# -----------------------------------------------------------------------------
# Results and open items
# -----------------------------------------------------------------------------
# A failing item listed in signoff/pending is reported as open. A listed
# item that passes fails, so that its row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending r]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [regexp -inline {^\S+} $line] 0]
    dict set pending $key [string trim [string range $line [string length $key] end]]
  }
  close $handle
}

set counts {passed 0 failed 0 open 0}

proc report {item ok detail} {
  global level pending counts
  set key floorplan/$level/$item
  if {[dict exists $pending $key]} {
    if {$ok} {
      set verdict FAIL
      set detail "$detail; passes, so remove its row from signoff/pending"
    } else {
      set verdict OPEN
      set detail "$detail (pending: [dict get $pending $key])"
    }
  } else {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
  }
  dict incr counts [dict get {PASS passed FAIL failed OPEN open} $verdict]
  puts [format "%-4s  %-32s %s" $verdict $key $detail]
}

proc summary {names {limit 4}} {
  set more [expr {[llength $names] - $limit}]
  set text [join [lrange $names 0 [expr {$limit - 1}]] ", "]
  if {$more > 0} {
    append text " and $more more"
  }
  return $text
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
# The level's settings file only sets variables, so it is read in an
# interpreter of its own.
set settings_file flow/$level/setup.tcl
if {![file exists $settings_file]} {
  report settings 0 "$settings_file does not exist"
} else {
  set settings [interp create]
  if {[catch {
    if {[file exists flow/common/kit.tcl]} {
      $settings eval [list source flow/common/kit.tcl]
    }
    $settings eval [list source $settings_file]
  } message]} {
    report settings 0 "$settings_file: $message"
  } else {
    set problems {}
    foreach {name wanted} [list max_routing_layer [dict get $target max_routing_layer] \
                               utilization [expr {[dict exists $target utilization] ? [dict get $target utilization] : ""}]] {
      if {$wanted eq ""} continue
      if {![$settings eval [list info exists $name]]} {
        lappend problems "$name is not set"
      } elseif {[$settings eval [list set $name]] != $wanted} {
        lappend problems "$name is [$settings eval [list set $name]], not $wanted"
      }
    }
    foreach name {pin_layer_horizontal pin_layer_vertical} {
      if {[$settings eval [list info exists $name]]} {
        lappend pin_layers [$settings eval [list set $name]]
      }
    }
    report settings [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join $problems "; "] : "routing layers[expr {[dict exists $target utilization] ? { and utilization} : {}}] as targeted"}]
  }
  interp delete $settings
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if {![file exists $odb]} {
  report database 0 "$odb does not exist"
  puts "check_floorplan $level: [dict get $counts passed] passed, [dict get $counts failed] failed, [dict get $counts open] open"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc level_of {layer_name} {
  global tech
  return [[$tech findLayer $layer_name] getRoutingLevel]
}

proc physical_only {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

if {[dict exists $target aspect]} {
  set aspect [expr {$die_width / $die_height}]
  set wanted [dict get $target aspect]
  report outline [expr {abs($aspect / $wanted - 1.0) <= [dict get $target aspect_band]}] \
    [format "die %.3f x %.3f um, width over height %.3f (target %.1f)" $die_width $die_height $aspect $wanted]
}

# Standard cells without taps over the core less its macros
proc utilization_of {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set core [$block getCoreArea]
  set free_area [expr {[$core dx] / $scale * [$core dy] / $scale}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free_area [expr {$free_area - [$master getWidth] / $scale * [$master getHeight] / $scale}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + [$master getWidth] / $scale * [$master getHeight] / $scale}]
    }
  }
  return [expr {$cell_area / $free_area}]
}

# The target holds for the scan netlist as the floorplan sized it.
if {[dict exists $target utilization]} {
  set start_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "[file dirname $odb]/floorplan.odb"}]
  set now [expr {100 * [utilization_of $block]}]
  if {![file exists $start_odb]} {
    report utilization 0 "$start_odb does not exist"
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_odb
    set start [expr {100 * [utilization_of [[$start_db getChip] getBlock]]}]
    set wanted [expr {100 * [dict get $target utilization]}]
    set band [expr {100 * [dict get $target utilization_band]}]
    report utilization [expr {abs($start - $wanted) <= $band}] \
      [format "%.1f%% at the floorplan (target %.0f%% within %.0f points), %.1f%% placed" $start $wanted $band $now]
  }
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------
# Each pin belongs to the die edge nearest its centre, and must touch it.
proc pin_side {box} {
  global die
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set wrong_side {}
set off_edge {}
set unplaced {}
set high_pins {}
set pin_x {}
set max_level [level_of [dict get $target max_routing_layer]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [plain [$bterm getName]]
  set wanted ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  foreach box $boxes {
    lassign [pin_side $box] side distance
    if {$distance > 0} {
      lappend off_edge $name
    } elseif {$wanted eq "" || $side ne $wanted} {
      lappend wrong_side "$name on $side"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
      lappend high_pins "$name on [[$box getTechLayer] getName]"
    }
    dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set problems {}
foreach {label names} [list "not placed" $unplaced "off the die edge" $off_edge "on the wrong side" $wrong_side] {
  if {[llength $names]} {
    lappend problems "[llength $names] $label: [summary [lsort -unique $names]]"
  }
}
report pin_sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[dict size $pin_x] signal pins on their edges"}]

# Lane data bits 64j+63 to 64j lie over tile j's column, and the issue port,
# clock and reset in the middle third of the north edge.
if {[dict exists $target lane_pins]} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[regexp {g_tile\[(\d+)\]} [plain [$inst getName]] -> lane] && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set columns $lane [list [expr {[um [$box xMin]] - [dict get $target channel_limit] / 2}] \
                                   [expr {[um [$box xMax]] + [dict get $target channel_limit] / 2}]]
    }
  }
  set problems {}
  dict for {bus width} [dict get $target lane_pins] {
    set strays {}
    dict for {name x} $pin_x {
      if {![regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit]} continue
      set lane [expr {$bit / $width}]
      if {![dict exists $columns $lane]} {
        lappend strays "$name (no tile $lane)"
        continue
      }
      lassign [dict get $columns $lane] x0 x1
      if {$x < $x0 || $x > $x1} {
        lappend strays [format "%s at %.1f um" $name $x]
      }
    }
    if {[llength $strays]} {
      lappend problems "[llength $strays] $bus pins outside their column: [summary $strays 3]"
    }
  }
  set strays {}
  dict for {name x} $pin_x {
    foreach pattern [dict get $target centre_pins] {
      if {[string match $pattern $name] && ($x < $die_width / 3 || $x > 2 * $die_width / 3)} {
        lappend strays [format "%s at %.1f um" $name $x]
      }
    }
  }
  if {[llength $strays]} {
    lappend problems "[llength $strays] pins outside the middle third: [summary $strays 3]"
  }
  report pin_order [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "lane data over its columns, issue port in the middle"}]
}

# -----------------------------------------------------------------------------
# Macros, orientation and keep-outs
# -----------------------------------------------------------------------------
set found {}
foreach inst $macros {
  dict lappend found [[$inst getMaster] getName] $inst
}
set problems {}
dict for {master count} [dict get $target macros] {
  set have [expr {[dict exists $found $master] ? [llength [dict get $found $master]] : 0}]
  if {$have != $count} {
    lappend problems "$have of $master where $count are planned"
  }
}
dict for {master instances} $found {
  if {![dict exists $target macros $master]} {
    lappend problems "[llength $instances] unplanned $master"
  }
}

# Tiles stand in one row in their own orientation or mirrored east to west,
# so that north stays north, with channels of at most the limit between them.
set tiles {}
if {[dict exists $found vcvt_tile]} {
  foreach inst [dict get $found vcvt_tile] {
    lappend tiles [list [um [[$inst getBBox] xMin]] $inst]
  }
  set tiles [lsort -real -index 0 $tiles]
  set row_y [[[lindex $tiles 0 1] getBBox] yMin]
  set previous ""
  foreach entry $tiles {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "[plain [$inst getName]] is turned [$inst getOrient]"
    }
    if {[$box yMin] != $row_y} {
      lappend problems "[plain [$inst getName]] leaves the row"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel > [dict get $target channel_limit] || $channel < 0} {
        lappend problems [format "channel of %.2f um west of %s" $channel [plain [$inst getName]]]
      }
    }
    set previous $box
  }
}

# Each SRAM stands in its tile's column with its pin edge facing the column.
if {[dict exists $found fakeregfile_128x64] && [llength $tiles]} {
  set master [[lindex [dict get $found fakeregfile_128x64] 0] getMaster]
  set pin_xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set pins_west [expr {[tcl::mathfunc::max {*}$pin_xs] < [$master getWidth] / 2}]
  set columns {}
  foreach inst [dict get $found fakeregfile_128x64] {
    set box [$inst getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set column ""
    foreach entry $tiles {
      set tile_box [[lindex $entry 1] getBBox]
      if {$centre >= [um [$tile_box xMin]] - 6.0 && $centre <= [um [$tile_box xMax]] + 6.0} {
        set column $entry
      }
    }
    if {$column eq ""} {
      lappend problems "[plain [$inst getName]] stands above no tile"
      continue
    }
    dict lappend columns [[lindex $column 1] getName] $inst
    set tile_box [[lindex $column 1] getBBox]
    set tile_centre [um [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend problems "[plain [$inst getName]] is turned $orient"
      continue
    }
    set faces_west [expr {$pins_west == ($orient eq "R0")}]
    if {$faces_west != ($centre > $tile_centre)} {
      lappend problems "[plain [$inst getName]] ($orient) turns its pins away from its column"
    }
  }
  foreach entry $tiles {
    set name [[lindex $entry 1] getName]
    if {![dict exists $columns $name] || [llength [dict get $columns $name]] != 1} {
      lappend problems "the column of [plain $name] holds [expr {[dict exists $columns $name] ? [llength [dict get $columns $name]] : 0}] SRAMs"
    }
  }
}
if {![dict size [dict get $target macros]] && ![llength $macros]} {
  report macros 1 "no macro, as planned"
} else {
  report macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [summary $problems 6] : "[llength $macros] macros in place and orientation"}]
}

# Every SRAM keeps a halo free of standard cells, and no cell overlaps a tile.
if {[llength $macros]} {
  set problems {}
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[[$inst getMaster] getName] ni [dict get $target halo_macros]} {
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    } elseif {$halo eq "NULL"} {
      lappend problems "[plain [$inst getName]] has no halo"
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    } else {
      lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
    }
  }
  set intruders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1 owner
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[plain [$inst getName]] by [plain $owner]"
      }
    }
  }
  if {[llength $intruders]} {
    lappend problems "[llength $intruders] cells inside a halo: [summary $intruders]"
  }
  report keep_outs [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "halos clear"}]
}

# The channels between neighbouring tiles, over the height of the tile row,
# hold only buffers, inverters, delay cells, taps and fill.
if {[llength $tiles] > 1} {
  set channels {}
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    set west [[lindex $tiles [expr {$i - 1}] 1] getBBox]
    set east [[lindex $tiles $i 1] getBBox]
    lappend channels [list [$west xMax] [$east yMin] [$east xMin] [$east yMax] $i]
  }
  set channel_logic {}
  set by_channel {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set master [$inst getMaster]
    if {[physical_only $master] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1 east_lane
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend channel_logic "[plain [$inst getName]] ([$master getName])"
        dict incr by_channel "[expr {$east_lane - 1}]-$east_lane"
      }
    }
  }
  set tallies [lmap {pair count} $by_channel {format "%d between tiles %s" $count $pair}]
  report channels [expr {[llength $channel_logic] == 0}] \
    [expr {[llength $channel_logic] ? "[llength $channel_logic] logic cells ([join $tallies {, }]): [summary $channel_logic 3]" \
                                    : "[llength $channels] channels hold only buffers, inverters and physical cells"}]
}

# -----------------------------------------------------------------------------
# Routing and supply layers
# -----------------------------------------------------------------------------
set supply_level [level_of [dict get $target top_supply_layer]]
set problems {}
if {[llength $high_pins]} {
  lappend problems "[llength $high_pins] pins above [dict get $target max_routing_layer]: [summary $high_pins]"
}
if {[info exists pin_layers]} {
  foreach layer $pin_layers {
    if {[level_of $layer] > $max_level} {
      lappend problems "the flow puts pins on $layer"
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $max_level}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set wire_layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      lappend wire_layers [[$decoder getLayer] getName]
    }
    foreach layer_name [lsort -unique $wire_layers] {
      if {[level_of $layer_name] > $limit} {
        lappend high_wires "[plain [$net getName]] on $layer_name"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_wires "[plain [$net getName]] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $high_wires]} {
  lappend problems "[llength [lsort -unique $high_wires]] wires too high: [summary [lsort -unique $high_wires]]"
}
report layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "signals up to [dict get $target max_routing_layer], supply up to [dict get $target top_supply_layer]"}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A chain runs from scan_in[c] through the SI pins of scan flip-flops,
# buffers, lock-up latches and hardened blocks to scan_out[c].
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_iterm {object} {
  return [string match "*dbITerm*" $object]
}

proc one_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock of a flip-flop is the port reached backwards through clock
# gates, buffers and inverters.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    if {![is_iterm $driver]} {
      return [plain [$driver getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [one_input $inst]] == 1} {
      set iterm [lindex [one_input $inst] 0]
    } else {
      return "[plain [$inst getName]] ($master)"
    }
  }
  return "none"
}

proc scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Chain pins reached from a net, directly or through buffers, inverters and
# lock-up latches: scan inputs of flip-flops and blocks, and scan_out ports.
# After hold repair a chain link can pass through a dozen buffers.
proc chain_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$mterm getName]
    if {[scan_flop $inst]} {
      if {$name eq "SI"} {
        lappend loads $iterm
      }
    } elseif {[$master isBlock]} {
      if {[string match scan_in* $name]} {
        lappend loads $iterm
      }
    } elseif {$depth < 32 && ([llength [one_input $inst]] == 1 || ([regexp {^D[HL]L} [$master getName]] && $name eq "D"))} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        foreach load [chain_loads $next [expr {$depth + 1}]] {
          lappend loads $load
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
      lappend loads $bterm
    }
  }
  return [lsort -unique $loads]
}

proc output_net {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    if {$pin ne "" && [$mterm getName] ne $pin} continue
    return [$iterm getNet]
  }
  return "NULL"
}

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] $bterm
}
set chain_problems {}
set through_blocks {}
set on_chain {}
set chain_lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  if {![dict exists $ports "scan_in\[$chain\]"]} {
    lappend chain_problems "scan_in\[$chain\] is missing"
    continue
  }
  set net [[dict get $ports "scan_in\[$chain\]"] getNet]
  set flops 0
  set clocks {}
  set blocks {}
  set last ""
  set end ""
  set visited {}
  while {$net ne "NULL" && $end eq ""} {
    if {[dict exists $visited [$net getName]]} {
      set end "a loop"
      break
    }
    dict set visited [$net getName] 1
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end [expr {[llength $loads] ? "a fork at [plain [$net getName]]" : "nothing after [plain [$net getName]]"}]
      break
    }
    set load [lindex $loads 0]
    if {![is_iterm $load]} {
      set end [plain [$load getName]]
      break
    }
    set inst [$load getInst]
    if {[scan_flop $inst]} {
      incr flops
      dict set on_chain [$inst getName] $chain
      dict set clocks [clock_root [$inst findITerm CLK]] 1
      set last $inst
      set net [output_net $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$load getMTerm] getName] -> index
      lappend blocks [plain [$inst getName]]
      dict set clocks [clock_root [$inst findITerm clk]] 1
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  if {$end eq ""} {
    set end "an unconnected output"
  }
  dict set chain_lengths $chain $flops
  if {[llength $blocks]} {
    dict set through_blocks $chain 1
  }
  set label "chain $chain"
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_problems "$label ends at $end"
  }
  if {$flops == 0 && ![llength $blocks]} {
    lappend chain_problems "$label holds no flip-flop"
  }
  if {$flops > [dict get $target chain_limit]} {
    lappend chain_problems "$label holds $flops flip-flops"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_problems "$label mixes clocks [join [dict keys $clocks] {, }]"
  }
  # A chain must not end on the first stage of a synchronizer, which takes
  # an asynchronous pin or a flip-flop of the other clock.
  if {$last ne ""} {
    set driver [driver_of [[$last findITerm D] getNet]]
    while {$driver ne "" && [is_iterm $driver] && [llength [one_input [$driver getInst]]] == 1} {
      set driver [driver_of [[lindex [one_input [$driver getInst]] 0] getNet]]
    }
    set source ""
    if {$driver eq ""} {
    } elseif {![is_iterm $driver]} {
      if {[plain [$driver getName]] in [dict get $target async_ports]} {
        set source "port [plain [$driver getName]]"
      }
    } elseif {[[$driver getInst] findITerm CLK] ne "NULL" && [[$driver getInst] findITerm D] ne "NULL"} {
      set other [clock_root [[$driver getInst] findITerm CLK]]
      if {$other ne [clock_root [$last findITerm CLK]]} {
        set source "[plain [[$driver getInst] getName]] on $other"
      }
    }
    if {$source ne ""} {
      lappend chain_problems "$label ends on synchronizer stage [plain [$last getName]], which samples $source"
    }
  }
}
set off_chain {}
foreach inst $cells {
  if {[scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [plain [$inst getName]]
  }
}
if {[llength $off_chain]} {
  lappend chain_problems "[llength $off_chain] scan flip-flops on no chain: [summary $off_chain 3]"
}
set lengths [lsort -integer [dict values [dict filter $chain_lengths script {chain flops} {expr {![dict exists $through_blocks $chain]}}]]]
set detail "[llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flip-flops"
if {[dict size $through_blocks]} {
  append detail " and [dict size $through_blocks] through hardened blocks"
}
report chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [summary $chain_problems 5] : "$detail, one clock each"}]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
puts "check_floorplan $level: [dict get $counts passed] passed, [dict get $counts failed] failed, [dict get $counts open] open"
exit [expr {[dict get $counts failed] > 0}]
