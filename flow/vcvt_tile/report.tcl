# =============================================================================
# report.tcl
# Lane tile slack, skew and latency by corner
# =============================================================================

# Setup is judged at SS and hold at FF. Skew and insertion delay come from
# OpenSTA's own reports at each corner, one corner at a time, because with
# both loaded report_clock_skew pairs the fast minimum with the slow maximum.
proc tile_report_corners {stage} {
  global build_dir
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  set setup_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] max]]
  set hold_ss  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]
  flow_report $build_dir/$stage.timing.rpt {
    foreach corner {SS FF} {
      report_checks -path_delay max -scenes $corner -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
      report_checks -path_delay min -scenes $corner -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  flow_report $build_dir/$stage.clock.rpt {
    foreach corner {SS FF} {
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
    }
  }
  foreach corner {SS FF} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 1
    set text [utl::teeStringEnd]
    regexp -line {^\s*(\S+)\s+(\S+) latency$} $text -> early late
    regexp -line {^\s*(\S+) skew$} $text -> skew
    puts "$stage: clock latency at $corner $early to $late ps, skew $skew ps"
  }
  puts [format "%s: setup slack %.1f ps at SS, %.1f ps at FF; hold slack %.1f ps at FF, %.1f ps at SS; utilization %.1f%%" \
    $stage $setup $setup_ff $hold $hold_ss [expr {100 * [flow_utilization]}]]
}
