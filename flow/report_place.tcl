source flow/read_design.tcl
read_db $::env(RESULTS)/place.odb
set mode $::env(MODE)
puts "mode $mode"
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
source $platform/setRC.tcl
estimate_parasitics -placement

# setup and hold at ss, with the mode's derates and uncertainty
set report $::env(REPORTS)/place_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
