source flow/read_design.tcl
read_db $::env(RESULTS)/scan_replace.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/checks.tcl

# a build may draw the placement with a seed of its own
set seed [expr {[info exists ::env(PLACE_SEED)] ? [list -random_seed $::env(PLACE_SEED)] : {}}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$seed

write_db $::env(RESULTS)/global_place.odb
