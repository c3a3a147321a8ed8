source flow/read_design.tcl
read_db $::env(RESULTS)/route.odb

# every gap in the rows, taps kept
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS)/fill.odb
