# one corner a session, so that no other corner's delays reach the model
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set views $::env(VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach library $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $library]
}
read_db $::env(RESULTS)/final.odb

# the port drivers belong to the parent, so the model leaves them out
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS)/final.spef

write_timing_model -library_name ${::env(TOP)}_$corner $views/${::env(TOP)}_$corner.lib
report_clock_latency

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
