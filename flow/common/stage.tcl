# =============================================================================
# stage.tcl
# Opening, timing setup and saving of flow stages
# =============================================================================

proc flow_read_lefs {vts macro_lefs} {
  foreach lef [concat [kit_lefs $vts] $macro_lefs] {
    read_lef $lef
  }
}

proc flow_read_liberty {corners vts macro_liberty} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty $corner $vts] {
      read_liberty -corner $corner $file
    }
    foreach file [dict get $macro_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# The SDC is read with its warnings caught, so that a constraint that
# matches nothing stops the stage.
proc flow_read_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    utl::error FLW 2 "$file: $warnings warnings while reading the constraints"
  }
}

# The kit gives M8 and M9 no resistance, which stops drop analysis, so they
# take the extraction rules' values. Clock nets are estimated on M5, where
# the tree is routed, instead of the kit's averaged clock wire.
proc flow_set_parasitics {} {
  source [kit_dir]/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set_wire_rc -clock -layer M5
}

proc flow_open {stage corners} {
  global build_dir flow_vts macro_liberty flow_sdc
  read_db $build_dir/$stage.odb
  flow_read_liberty $corners $flow_vts $macro_liberty
  flow_read_sdc $flow_sdc
  flow_set_parasitics
  foreach pattern [kit_dont_use] {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
    }
  }
  utl::error FLW 3 "no site $name"
}

proc flow_save {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc flow_report {file script} {
  utl::redirectFileBegin $file
  uplevel 1 $script
  utl::redirectFileEnd
}

proc flow_report_timing {stage} {
  global build_dir
  flow_report $build_dir/$stage.timing.rpt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
  puts "$stage: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    utilization [format %.1f [expr {100 * [flow_utilization]}]]%"
}

# Standard-cell area, taps included, over the core area that macros leave
proc flow_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [expr {$cells / $free}]
}
