source flow/read_design.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/report_timing.tcl
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# first route, kept even with overflow so that the congestion can be read
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route_first

# repair on routed wires, then the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# the final route runs without -allow_congestion, so that it stops where the detailed
# router would find no free track
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew
report_scenes global_route

write_db $::env(RESULTS)/global_route.odb

# and only where timing is nearly met
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < -$::env(ROUTE_SETUP_LIMIT) || [worst_slack -min -scene $scene] < -$::env(ROUTE_HOLD_LIMIT)} {
    error "$scene is too far from timing to route in detail"
  }
}
