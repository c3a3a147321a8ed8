# fast libraries beside the slow ones; the memories have one typical view for both
set slow_libraries $::env(LIB_FILES)
set fast_libraries [lmap library $slow_libraries {string map {_SS_ _FF_} $library}]
foreach library $fast_libraries {
  if {$library ni $slow_libraries} {
    read_liberty $library
  }
}

# both modes at both corners
# the functional constraints of the build (SDC_FILE), and the shift mode's
proc mode_sdc {mode} {
  if {$mode eq "func"} { return $::env(SDC_FILE) }
  return constraints/$mode.sdc
}
foreach mode {func shift} {
  set_mode $mode
  read_sdc [mode_sdc $mode]
}
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
set scenes {func_ss func_ff shift_ss shift_ff}
