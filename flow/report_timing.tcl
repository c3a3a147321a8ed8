# worst slack and tns of each scene, and the worst paths behind them
proc report_scenes {stage} {
  set report $::env(REPORTS)/${stage}_timing.rpt
  close [open $report w]
  foreach scene $::scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
  }
  foreach scene $::scenes {
    puts [format "%s %-8s setup %7.1f tns %9.1f  hold %7.1f tns %9.1f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_design_area
}
