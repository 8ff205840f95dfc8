# =============================================================================
# report.tcl
# Top-level slack, skew and latency by corner
# =============================================================================

# Setup is judged at SS and hold at FF, each corner reported on its own.
# The tiles enter by their timing models, so paths inside a tile are not
# in these figures, and skew and latency cover the top's own registers.
proc top_report_corners {stage} {
  global build_dir
  set setup    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold     [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  set setup_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] max]]
  set hold_ss  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]
  set tns      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
  flow_report $build_dir/$stage.timing.rpt {
    foreach corner {SS FF} {
      report_checks -path_delay max -scenes $corner -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
      report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  flow_report $build_dir/$stage.clock.rpt {
    foreach corner {SS FF} {
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
      report_clock_latency -scenes $corner -digits 1
    }
  }
  foreach corner {SS FF} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -clock clk -digits 1
    set text [utl::teeStringEnd]
    regexp -line {^\s*(\S+)\s+(\S+) latency$} $text -> early late
    puts "$stage: clk latency at $corner $early to $late ps"
  }
  puts [format "%s: setup slack %.1f ps at SS (TNS %.1f), %.1f ps at FF; hold slack %.1f ps at FF, %.1f ps at SS; utilization %.1f%%" \
    $stage $setup $tns $setup_ff $hold $hold_ss [expr {100 * [flow_utilization]}]]
}
