source flow/read_design.tcl
read_db $::env(RESULTS)/eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/report_timing.tcl
source $platform/setRC.tcl

# a net that shares its name with a cell stops netlist readers, so it takes a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# database, layout and netlist before extraction, which drops the router's patches
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS)/final_pg.v

# routing faults and placement
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt
set report [open $::env(REPORTS)/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "final router markers $markers"

# routed timing
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_clock_skew
report_clock_latency
report_scenes final
report_check_types -max_slew -max_capacitance -max_fanout -violators
