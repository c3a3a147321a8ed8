source flow/read_design.tcl
read_db $::env(RESULTS)/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# buffers on long nets and high fanout, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
source flow/checks.tcl

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
