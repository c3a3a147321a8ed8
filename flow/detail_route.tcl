source flow/read_design.tcl
read_db $::env(RESULTS)/global_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# antennas, where the technology has rules
set antennas [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set antennas [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
}
puts "antenna violations $antennas"

write_db $::env(RESULTS)/route.odb
