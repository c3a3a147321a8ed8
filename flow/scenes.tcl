# fast libraries beside the slow ones; the memories have one typical view for both
set slow_libraries $::env(LIB_FILES)
set fast_libraries [lmap library $slow_libraries {string map {_SS_ _FF_} $library}]
foreach library $fast_libraries {
  if {$library ni $slow_libraries} {
    read_liberty $library
  }
}

# both modes at both corners
foreach mode {func shift} {
  set_mode $mode
  read_sdc constraints/$mode.sdc
}
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
set scenes {func_ss func_ff shift_ss shift_ff}
