source flow/read_design.tcl
read_db $::env(RESULTS)/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on m1 and m2, mesh on m8 and m9, nothing between
set pitch $::env(PDN_STRAP_PITCH)
set width $::env(PDN_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# m8 straps are narrow and run midway between two rails, so that they leave room for the
# via stacks from every rail to m9; the offset counts to the strap's centre line
set rail_pitch 0.27
set rail_straps 26
set m8_width 0.08
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {$rail_straps * $rail_pitch}] \
  -spacing [expr {$rail_straps * $rail_pitch / 2 - $m8_width}] -offset [expr {$rail_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
# the stack's cut arrays at the default pitch break the spacing of v6 and v8
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
# the default cuts break the spacing rules of v8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# m9 straps reach the macros' m4 stripes; the pitch is below the regfile width of 8.36 um
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) -halo {0 0 0 0}
# the same cut pitch as the core's stacks, or v6 spacing breaks over the register files
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114

pdngen

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
