source flow/read_design.tcl
read_db $::env(RESULTS)/place.odb
source flow/scenes.tcl
source flow/report_timing.tcl
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# a buffer at every port that switches, so that no port meets logic directly. A scan output
# shares its net with the logic that the chain's last flop drives. Inputs under case analysis
# are left out by buffer_ports.
buffer_ports -inputs -outputs
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in {clk cfg_clk}} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer_net
  }
}

# root clock gates in a row beside the clock pin, each enable register one row above its gate
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_gates [lsort [lmap inst [$block getInsts] {
  if {[string match u_cg_*.u_icg [$inst getName]]} { set inst } else continue
}]]
if {[llength $root_gates] == 0} {
  error "no root clock gates u_cg_*"
}
set pitch [expr {round($::env(ROOT_GATE_PITCH) * $units)}]
set x [expr {[$pin_box xCenter] - [llength $root_gates] * $pitch / 2}]
set y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
set root_cells {}
foreach gate $root_gates {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set enable [driving_register [$gate findITerm ENA]]
  if {$enable eq ""} {
    error "no enable register found for [$gate getName]"
  }
  $enable setLocation $x [expr {$y + $row_height}]
  $enable setPlacementStatus PLACED
  puts "root gate [$gate getName] enable [$enable getName]"
  lappend root_cells $gate $enable
  incr x $pitch
}
detailed_placement

# the tree builder would move the gates towards their registers
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# memory clock pins off the tree while it is built, or the builder gives the memories a tree of
# their own that clocks them far ahead of the registers
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# each memory clock pin gets a buffer of its own, fed from the tree of its clock at the
# earliest net driven within reach of the buffer; an early memory clock eases the 50 ps hold
# that the memories ask at their inputs and gives the read paths time
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
      }
    }
  }
  return $nets
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return ""
}
set reach [expr {$::env(MEMORY_CLOCK_REACH) * $units}]
set feeds {}
foreach {iterm root} $memory_clocks {
  # the buffer stands in the rows just south of the macro, below its pin edge
  lassign [$iterm getAvgXY] found spot_x spot_y
  set spot_y [expr {[[[$iterm getInst] getBBox] yMin] - 2 * $row_height}]
  set nearest $root
  set nearest_distance ""
  set earliest ""
  foreach net [lrange [tree_nets $root] 1 end] {
    set location [driver_location $net]
    if {$location eq ""} continue
    lassign $location x y
    set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$earliest eq "" && $distance <= $reach} {
      set earliest $net
    }
  }
  lappend feeds $iterm [expr {$earliest eq "" ? $nearest : $earliest}] $spot_x $spot_y
}
foreach {iterm best spot_x spot_y} $feeds {
  $iterm connect $best
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [get_pins $name] \
    -location [list [expr {double($spot_x) / $units}] [expr {double($spot_y) / $units}]] \
    -buffer_name memory_clock -net_name memory_clock_net
}
puts "memory clock pins joined to the register tree: [expr {[llength $memory_clocks] / 2}]"
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  read_sdc constraints/$mode.sdc
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes cts_built

# scan_en reaches every scan flop and is held by case analysis in both modes, and only
# -case_ports gives it a buffer tree
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_scenes cts

write_db $::env(RESULTS)/cts.odb
write_verilog $::env(RESULTS)/cts.v
write_def $::env(RESULTS)/cts.def
