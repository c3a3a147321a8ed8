set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries at ss, lvt first for the time unit, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# cells left to layout or never used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# slvt only for logic gates, which holds its share under a quarter of the cells
set_dont_use {INVx*_ASAP7_75t_SL BUFx*_ASAP7_75t_SL HB*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# rtl
set sources {}
foreach line [split [read [open $::env(FILE_LIST)]] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [file join $::env(SOURCE_ROOT) [string trim $line]] }
}
read_rtl -top $top -include $::env(SOURCE_ROOT)/rtl {*}$sources

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# fine clock gates below the unit gates of the rtl; a build may name its own gate and bank sizes
set gate_cell ICGx1_ASAP7_75t_R
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_cell $::env(CLOCK_GATE_CELL)
  unset_dont_use $gate_cell
}
set gating [list -cells $gate_cell -min_bits 4]
if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
  lappend gating -max_bits $::env(CLOCK_GATE_MAX_BITS)
}
set_clock_gating {*}$gating

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/synth.v
